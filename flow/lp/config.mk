# LOW-POWER DERIVATIVE sutton_rlx_lp
# The released flow (config.mk) on the derivative's RTL, at 1.0 GHz. Outline, floorplan, macro
# and pin placement, power grid, scan and the root clock gates are the release's.
include $(PROJECT_DIR)/flow/config.mk

# DESIGN
LP_RTL := $(sort $(wildcard $(PROJECT_DIR)/rtl_lp/*.sv))
export VERILOG_FILES = $(filter-out $(patsubst $(PROJECT_DIR)/rtl_lp/%,$(PROJECT_DIR)/rtl/%,$(LP_RTL)), \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) $(LP_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/func_lp.sdc
export SUTTON_FUNC_SDC = $(PROJECT_DIR)/constraints/func_lp.sdc

# SRAM CLOCK GATES
# Each SRAM's read and write gates are fixed beside its clock pins, held off the tree while it
# is built, and then hung on their bank's subtree where the gate's own delay brings the macro
# pin nearest the registers' median arrival.
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/lp/clock_gates.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lp/clock_tree_setup.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lp/clock_tree_repair.tcl

# SLEW AND CAPACITANCE
# As in the 1.1 GHz grade: the release's ECO found a bitmap net 11% over the slew limit after
# extraction, so every repair_design of the flow keeps 20% of the limits in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
