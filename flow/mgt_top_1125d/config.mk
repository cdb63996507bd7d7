# Layout settings of the block top, revision D
#
# Revision B's top as it stands, over revision C's partition. Only the
# constraints differ: the grade's SDC followed by the SRAM macros' derated
# setup and hold checks, joined into one file in the build folder, since the
# flow reads a single SDC.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mgt_top_1125b/config.mk)

JOINED_SDC ?= $(MGT_ROOT)/build/mgt_top_1125d/constraints/mgt_top.sdc
export SDC_FILE = $(JOINED_SDC)
