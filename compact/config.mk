include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
COMPACT_DIR := $(abspath $(FLOW_DIR)/../compact)

# MACROS
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(COMPACT_DIR)/floorplan.tcl
export PDN_TCL = $(COMPACT_DIR)/pdn.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/global_place_post.tcl
# The macros' constant inputs keep a tie cell each, as in the derivative's layouts of
# release 1.5, whose placed utilization lies within the floorplan check's bounds.
export SRAM_TIE_MASTERS =

# TIMING ECO
# Every end under 0.1 ns of hold at the fast corner on the routed extraction is repaired to
# 0.1 ns, the margin that the repair before routing aims at on its estimates.
export ECO_HOLD_MARGIN = 0.1
