# ECO settings of the lookup partition on the updated kit

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mgt_lookup/config.mk)

# The updated kit is a platform folder of its own, derived at build time.
export PLATFORM_DIR = $(ECO_KIT)/asap7
export FLOW_VARIANT = eco

# Banned cells join the don't-use list, although the updated kit no longer
# has them at all.
override export DONT_USE_CELLS += $(shell grep -v '^#' $(ECO_KIT)/dont_use.txt)

# Repair aims past the sign-off bars. Hold keeps 12 ps, since flat timing
# across the hierarchy read hold 4 ps worse than the partition alone.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 12
export ECO_FILL_CELLS = DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*
