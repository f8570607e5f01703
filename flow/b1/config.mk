# STEPPING B1
# Synthesis only: B1's layout is B0's final layout, changed in metal by flow/b1/eco_stage.tcl.
# B1's files take the released files' places in the list, then B0's, as in B0's synthesis.
include $(PROJECT_DIR)/flow/config.mk

export VERILOG_FILES = $(foreach file,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)), \
	$(firstword $(wildcard $(PROJECT_DIR)/rtl_b1/$(notdir $(file)) $(PROJECT_DIR)/rtl_b0/$(notdir $(file))) $(file)))
