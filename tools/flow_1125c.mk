# Revision C of the 1.125 GHz grade with the team's tools
#
# Revision C is revision B's partition hardened again with its macro clocks
# gated, as a drop-in under revision B's ECO'd top. Its RTL list is revision
# B's with revision C's own files from rtl/revision_c in place of those of
# the same name.

REVISION_C_RTL_DIR = $(ROOT)/rtl/revision_c
RTL_1125c = $(sort $(filter-out $(addprefix $(ROOT)/rtl/,$(notdir $(wildcard $(REVISION_C_RTL_DIR)/*.v))),$(RTL_1125b)) \
    $(wildcard $(REVISION_C_RTL_DIR)/*.v))
SDC_NAME_1125c = mgt_lookup_1125
SLOW_LIBS_1125c = $(SLOW_LIBS_1125)
SYNTH_ENV_1125c = SYNTH_KIT=$(GRADE_KIT)
GRADE_FLOW_ARGS_1125c = GRADE_KIT=$(GRADE_KIT) GRADE_RTL="$(RTL_1125c)"
GRADE_DEPS_1125c = $(GRADE_KIT)/done
GRADE_STAMPS_1125c = $(BUILD)/stamps/kit.sha $(wildcard $(ROOT)/flow/revision_b/*) \
    $(wildcard $(ROOT)/flow/revision_c/*) $(wildcard $(ROOT)/flow/mgt_lookup_1125/*) \
    $(wildcard $(ROOT)/flow/mgt_lookup_1125b/*)
PICTURE_PLATFORM_1125c = $(GRADE_KIT)/asap7

$(eval $(call level_rules,mgt_lookup,_1125c))
