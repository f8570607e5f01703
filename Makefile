PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT)/build/flow
TECH_DIR ?= $(PROJECT)/build/flow/tech
MODEL_DIR := build/model
SIGNOFF_CONFIG := signoff/sutton_rlx.toml

RESULTS := $(FLOW_WORK)/results/asap7/sutton_rlx/base
ECO_RESULTS := $(FLOW_WORK)/results/asap7/sutton_rlx/eco
PLACED := $(RESULTS)/3_place.odb
VIEWS := $(PROJECT)/build/views
SIGNOFF_OUT := $(PROJECT)/build/signoff/full

# Don't-use lists come from the generated set-up. The platform overwrites DONT_USE_CELLS,
# so it goes on ORFS's command line.
ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	PROJECT_DIR=$(PROJECT) \
	TECH_DIR=$(TECH_DIR) \
	NUM_CORES=8

dont_use = $$(sed -n 's/^$(1) = //p' $(TECH_DIR)/tech.mk)
orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: tech synth floorplan place cts route final eco eco-layout views signoff model bench early \
	check-floorplan congestion ci clean-flow

# TECHNOLOGY SET-UP
tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: flow/tech.py
	python3 flow/tech.py --out $(TECH_DIR)

# FLOW STAGES
# SLVT is barred in synthesis only, so timing repair alone can bring it in.
synth: tech
	$(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" place

cts: place
	$(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" cts

route: cts
	$(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" route

final: route
	$(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" finish

# TIMING ECO
# Setup and hold are repaired on the routed database against its extracted parasitics, and the
# final report and GDS are written again in the flow variant 'eco', which holds the signed-off
# layout.
eco: final
	$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/scripts/eco_repair.tcl \
		constraints/func.sdc
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		SUTTON_BASE_RESULTS=$(RESULTS) RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_repair.tcl \
		RUN_LOG_NAME_STEM=5_4_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" do-6_report do-gds

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own corner, from the functional SDC without
# set_driving_cell, because write_timing_model would count the port's driver into every arc.
VIEW_SESSION = RESULTS_DIR=$(ECO_RESULTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads 8 flow/scripts/views.tcl

views: eco
	mkdir -p $(VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/sutton_rlx.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/sutton_rlx.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/sutton_rlx.spef
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/sutton_rlx_scan_chains.txt
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS)/func_view.sdc
	VIEW=lef $(VIEW_SESSION)
	VIEW=liberty VIEW_CORNER=slow VIEW_SDC=$(VIEWS)/func_view.sdc \
		VIEW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" $(VIEW_SESSION)
	VIEW=liberty VIEW_CORNER=fast VIEW_SDC=$(VIEWS)/func_view.sdc \
		VIEW_LIBS="$(call orfs_value,FAST_LIB_FILES)" $(VIEW_SESSION)
	scripts/view_figures --views $(VIEWS) --sdc constraints/func.sdc --out $(VIEWS)/sutton_rlx_ports.txt
	for corner in SS:slow FF:fast; do \
		ODB_FILE=$(ECO_RESULTS)/6_final.odb SPEF_FILE=$(ECO_RESULTS)/6_final.spef \
			SDC_FILE=$(VIEWS)/func_view.sdc CORNER=$${corner%%:*} \
			OUT_FILE=$(VIEWS)/sutton_rlx_port_derates_$${corner##*:}.txt \
			openroad -no_init -exit -threads 8 scripts/port_derates.tcl || exit 1; \
	done
	for mode in func shift; do \
		VIEW=sdc VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc \
			VIEW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" $(VIEW_SESSION) || exit 1; \
	done
	mkdir -p $(VIEWS)/setup
	cd $(TECH_DIR) && cp tech.mk tech.rpt dont_use.txt clock_cells.txt hold_buffers.txt $(VIEWS)/setup/
	cp flow/layer_rc.tcl flow/setup_margins.mk $(VIEWS)/setup/
	rm -rf $(VIEWS)/setup/rc_fit $(VIEWS)/setup/margin_table
	scripts/rc_fit $(RC_FIT_ARGS) --evaluate flow/layer_rc.tcl --out $(VIEWS)/setup/rc_fit \
		--table $(VIEWS)/setup/rc_fit/refit_layer_rc.tcl > $(VIEWS)/setup/rc_fit.log 2>&1 || true
	grep -h '^RC_FIT' $(VIEWS)/setup/rc_fit.log
	test -s $(VIEWS)/setup/rc_fit/rc_fit.rpt
	scripts/margin_table --signed-off $(ECO_RESULTS)/6_final.odb --spef $(SLOW_SPEF) \
		--out $(VIEWS)/setup/margin_table
	ls -l $(VIEWS) $(VIEWS)/setup

# SIGN-OFF
# The own checks run after the command, each to its own PASS or FAIL line, and all run even
# when one fails.
signoff: eco
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)
	$(MAKE) -k checks

# CHECKS
check-floorplan:
	PLACED_DB=$(PLACED) FLOW_CONFIG=flow/config.mk TECH_MK=$(TECH_DIR)/tech.mk \
		openroad -no_init -exit -threads 8 scripts/check_floorplan.tcl

congestion:
	PLACED_DB=$(PLACED) REPORT_DIR=$(FLOW_WORK)/reports/asap7/sutton_rlx/base \
		openroad -no_init -exit -threads 8 flow/scripts/congestion.tcl

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

ci: bench place early check-floorplan

# MODELS
model:
	mkdir -p $(MODEL_DIR)
	for model in model/*.m; do \
		name=$$(basename $$model .m); \
		rumur $$model --output $(MODEL_DIR)/$$name.c && \
		cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread && \
		./$(MODEL_DIR)/$$name || exit 1; \
	done

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# OWN CHECKS
# Each prints one PASS or FAIL line with its figure. They read the final database unless
# CHECK_DB names another.
CHECK_DB ?= $(ECO_RESULTS)/6_final.odb
SLOW_SPEF ?= $(ECO_RESULTS)/6_final.spef
TYPICAL_SPEF ?= $(ECO_RESULTS)/6_final.spef

.PHONY: xcheck xcheck-netlist check-cells check-clock scan-shift idle-power rc-fit rc-table margin-table \
	checks

xcheck:
	scripts/xcheck.sh

xcheck-netlist:
	scripts/xcheck.sh $(RESULTS)/1_2_yosys.v

check-cells: tech
	SLVT_CAP_PERCENT=$(call dont_use,TECH_SLVT_CAP_PERCENT) \
	ODB_FILE=$(CHECK_DB) REPORT_FILE=build/checks/cell_report.rpt \
		openroad -no_init -exit -threads 4 scripts/cell_report.tcl

check-clock:
	ODB_FILE=$(CHECK_DB) SPEF_FILE=$(SLOW_SPEF) REPORT_FILE=build/checks/clock_report.rpt \
		openroad -no_init -exit -threads 4 scripts/clock_report.tcl

scan-shift:
	scripts/scan_shift --chains $(RESULTS)/scan_chains.txt $(CHECK_DB)

idle-power:
	scripts/idle_power $(if $(TYPICAL_SPEF),--spef $(TYPICAL_SPEF)) $(CHECK_DB)

# rc-fit judges the flow's table on the final layout and reports a refit beside it. rc-table
# writes the refit over the flow's table, so every stage must then run again.
RC_FIT_ARGS = --routed $(ECO_RESULTS)/6_final.odb --unrouted $(RESULTS)/4_cts.odb \
	--route-setup flow/scripts/route_layers.tcl

rc-fit:
	scripts/rc_fit $(RC_FIT_ARGS) --evaluate flow/layer_rc.tcl

rc-table:
	scripts/rc_fit $(RC_FIT_ARGS) --evaluate "" --table flow/layer_rc.tcl --out build/checks/rc_table

margin-table:
	scripts/margin_table --signed-off $(ECO_RESULTS)/6_final.odb $(MARGIN_ARGS) $(if $(SLOW_SPEF),--spef $(SLOW_SPEF))

checks: xcheck xcheck-netlist check-cells check-clock scan-shift idle-power rc-fit margin-table
