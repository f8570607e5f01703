# DESIGN
export DESIGN_NAME = sutton_rlx
export DESIGN_NICKNAME = sutton_rlx
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export NUM_CORES = 8

# TECHNOLOGY
# tech.mk is written by flow/tech.py from the installed kit.
include $(TECH_DIR)/tech.mk
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TECH_DIR)/fakeregfile_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TECH_DIR)/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TECH_DIR)/fakeregfile_128x64.lib
export MIN_ROUTING_LAYER = $(TECH_MIN_ROUTING_LAYER)
export MAX_ROUTING_LAYER = $(TECH_MAX_ROUTING_LAYER)
export MIN_CLK_ROUTING_LAYER = $(TECH_MIN_CLK_ROUTING_LAYER)
export CTS_BUF_LIST = $(TECH_CLOCK_CELLS)
# Every estimate before extraction uses the per-layer table fitted to OpenRCX on this block
# (scripts/rc_fit), in place of the platform's.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/parasitics.tcl
export SUTTON_LAYER_RC = $(PROJECT_DIR)/flow/layer_rc.tcl

# SYNTHESIS
# Hierarchy is kept down to the smallest unit, so placed cells carry their unit's name.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The core is 47% full of scan-replaced cells, taps and SRAMs. Its height is a multiple of
# 2.16 um, so the rows and the M4 tracks both meet the north and south SRAM rows.
export DIE_AREA = 0 0 161.784 159.84
export CORE_AREA = 2.16 2.16 159.624 157.68
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/clock_gates.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/scan_enable_tree.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/report_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 10 ps: at 20 ps, 5,000 scan-input hops that met hold by 15 to 20 ps with
# ideal clocks took a buffer each.
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# The tree starts from the clock gates fixed at the core centre. Setup and hold are repaired
# in the post-tree hook, after the constraints are read again with the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/clock_tree_setup.tcl
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_SL -buf_list {$(TECH_CLOCK_CELLS)} \
	-sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
	-balance_levels -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/clock_tree_repair.tcl
export SUTTON_FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/route_layers.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_timing.tcl
export SKIP_REPORT_METRICS = 1
