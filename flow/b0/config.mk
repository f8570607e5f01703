# STEPPING B0
# Synthesis only: B0's layout is release 1.0's, patched by flow/b0/eco_patch.tcl. B0's files
# take the released files' places in the list, since the order changes how ABC maps the other
# units.
include $(PROJECT_DIR)/flow/config.mk

export VERILOG_FILES = $(foreach file,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)), \
	$(firstword $(wildcard $(PROJECT_DIR)/rtl_b0/$(notdir $(file))) $(file)))
