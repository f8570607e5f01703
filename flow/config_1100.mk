# SPEED GRADE sutton_rlx_1100
# The released flow (config.mk) at a 909 ps core clock. The grade keeps the release's frozen
# synthesis, floorplan, outline, SRAMs, clock gating and scan; what differs is set below.
include $(PROJECT_DIR)/flow/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/func_1100.sdc
export SUTTON_FUNC_SDC = $(PROJECT_DIR)/constraints/func_1100.sdc

# SLEW AND CAPACITANCE
# On the release, repair_design passed a 115-sink bitmap net on its estimate, and extraction
# of the routed run found it 11% over the slew limit; the fitted RC table leaves 28% of nets
# more than 15% off their extracted capacitance. Every repair_design of the flow (placement
# and global route) therefore keeps 20% of the slew and capacitance limits in hand. The ECO
# keeps its own repair and extraction check as the guard.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# SETUP MARGINS
# Placement is timed with ideal clocks and estimated wires. The release's margin table
# (flow/setup_margins.mk) measured that its worst endpoints lost up to 85 ps from placement to
# sign-off and 35 ps from the tree to sign-off. At 909 ps the placed design met setup with
# +12 ps and nothing to repair, and release 1.0's layout timed at 909 ps was 80 ps short. So
# placement repair works to the table's placement margin and the post-tree repair to its tree
# margin; global route and the ECO repair to zero, as in the release.
export SUTTON_PLACE_SETUP_MARGIN = 85
export SUTTON_CTS_SETUP_MARGIN = 35
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/repair_place_1100.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/clock_tree_repair_1100.tcl

# LANE GATES
# The grant loop runs between registers under different lane gates; the tree builder left
# their branches up to 19 ps apart. The post-tree hook puts a
# buffer in front of each lane gate whose branch is early (flow/scripts/lane_gate_balance.tcl).
export SUTTON_LANE_BALANCE = 1
