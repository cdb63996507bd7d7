# ECO settings of the top on the updated kit, with the ECO'd partition

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mgt_top/config.mk)

export PLATFORM_DIR = $(ECO_KIT)/asap7
export FLOW_VARIANT = eco

override export DONT_USE_CELLS += $(shell grep -v '^#' $(ECO_KIT)/dont_use.txt)

# Hold keeps 8 ps at the top, where the tree's branches to the partitions
# differ most between estimate and extraction.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 8
export ECO_FILL_CELLS = DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*
