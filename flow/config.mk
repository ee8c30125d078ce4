FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = titlis_lac
export DESIGN_NICKNAME = titlis_lac
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/titlis_lac.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/titlis_lac.sdc
export WORK_HOME = $(BUILD_DIR)/place

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT_SRAM)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
# The outline comes from the synthesized netlist; see floorplan.py.
export FLOORPLAN_PLAN = $(WORK_HOME)/floorplan_plan.tcl
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/write_floorplan.tcl

# PLACEMENT
# Placement follows wire length alone, as scan on this kit needs; timing is repaired after the stitch.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
# Port buffers keep their size through repair, so they start strong enough for the long
# nets from the edges to the bands. They are added by the hook before global placement.
export DONT_BUFFER_PORTS = 1
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_report.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/repair_report.tcl
# The SRAMs' constant inputs share tie cells, eight pins a tie (sram_ties.tcl).
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl
export SRAM_TIE_MASTERS = $(SRAM)

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl

# REPAIR
# The estimates ahead of routing read slews up to a sixth below extraction on the long nets
# of the read mux, so repair keeps a fifth of each slew and capacitance limit in hand.
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREES AND ROUTING
include $(FLOW_DIR)/route.mk
