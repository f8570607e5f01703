PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(PROJECT)/build/flow
TECH_DIR ?= $(PROJECT)/build/flow/tech
MODEL_DIR := build/model

# SPEED GRADES AND DERIVATIVES
# GRADE empty builds release 1.0 at 1.0 GHz. GRADE=1100 builds the 1.1 GHz grade sutton_rlx_1100:
# the release's synthesis, in flow variants of its own, with its own SDC of each mode, flow
# settings (flow/config_1100.mk), margin table, sign-off configuration and views folder.
# GRADE=lp builds the low-power derivative sutton_rlx_lp at 1.0 GHz from its own RTL (rtl_lp/
# in place of the released files of the same name), synthesis and flow variant (flow/lp/).
GRADE ?=
ifeq ($(GRADE),)
SIGNOFF_CONFIG := signoff/sutton_rlx.toml
FLOW_CONFIG := flow/config.mk
BASE_VARIANT := base
ECO_VARIANT := eco
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MARGIN_TABLE_FILE := flow/setup_margins.mk
PERIOD_NS := 1.0
VIEWS := $(PROJECT)/build/views
SIGNOFF_OUT := $(PROJECT)/build/signoff/full
CHECKS_OUT := build/checks
DESIGN_JSON := design.json
else ifeq ($(GRADE),1100)
SIGNOFF_CONFIG := signoff/sutton_rlx_1100.toml
FLOW_CONFIG := flow/config_1100.mk
BASE_VARIANT := base_1100
ECO_VARIANT := eco_1100
FUNC_SDC := constraints/func_1100.sdc
SHIFT_SDC := constraints/shift_1100.sdc
MARGIN_TABLE_FILE := flow/setup_margins_1100.mk
PERIOD_NS := 0.909
VIEWS := $(PROJECT)/build/views_1100
SIGNOFF_OUT := $(PROJECT)/build/signoff/full_1100
CHECKS_OUT := build/checks_1100
DESIGN_JSON := design_1100.json
else ifeq ($(GRADE),lp)
SIGNOFF_CONFIG := signoff/sutton_rlx_lp.toml
FLOW_CONFIG := flow/lp/config.mk
BASE_VARIANT := base_lp
ECO_VARIANT := eco_lp
FUNC_SDC := constraints/func_lp.sdc
SHIFT_SDC := constraints/shift_lp.sdc
MARGIN_TABLE_FILE := flow/lp/setup_margins.mk
PERIOD_NS := 1.0
VIEWS := $(PROJECT)/build/views_lp
SIGNOFF_OUT := $(PROJECT)/build/signoff/full_lp
CHECKS_OUT := build/checks_lp
DESIGN_JSON := design_lp.json
else ifeq ($(GRADE),b0)
SIGNOFF_CONFIG := signoff/sutton_rlx_b0.toml
FLOW_CONFIG := flow/b0/config.mk
BASE_VARIANT := base
ECO_VARIANT := eco_b0
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MARGIN_TABLE_FILE := flow/setup_margins.mk
PERIOD_NS := 1.0
VIEWS := $(PROJECT)/build/views_b0
SIGNOFF_OUT := $(PROJECT)/build/signoff/full_b0
CHECKS_OUT := build/checks_b0
DESIGN_JSON := design_b0.json
else ifeq ($(GRADE),b1)
SIGNOFF_CONFIG := signoff/sutton_rlx_b1.toml
FLOW_CONFIG := flow/b1/config.mk
BASE_VARIANT := base
ECO_VARIANT := eco_b1
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MARGIN_TABLE_FILE := flow/setup_margins.mk
PERIOD_NS := 1.0
VIEWS := $(PROJECT)/build/views_b1
SIGNOFF_OUT := $(PROJECT)/build/signoff/full_b1
CHECKS_OUT := build/checks_b1
DESIGN_JSON := design_b1.json
else
$(error GRADE is empty for release 1.0, 1100 for the 1.1 GHz grade, lp for the low-power derivative, b0 for stepping B0 or b1 for stepping B1, not '$(GRADE)')
endif

RESULTS := $(FLOW_WORK)/results/asap7/sutton_rlx/$(BASE_VARIANT)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/sutton_rlx/$(ECO_VARIANT)
RELEASE_RESULTS := $(FLOW_WORK)/results/asap7/sutton_rlx/base
PLACED := $(RESULTS)/3_place.odb

# Don't-use lists come from the generated set-up. The platform overwrites DONT_USE_CELLS,
# so it goes on ORFS's command line.
ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(PROJECT)/$(FLOW_CONFIG)$(if $(filter-out b0 b1,$(GRADE)), FLOW_VARIANT=$(BASE_VARIANT)) \
	WORK_HOME=$(FLOW_WORK) \
	PROJECT_DIR=$(PROJECT) \
	TECH_DIR=$(TECH_DIR) \
	NUM_CORES=8

dont_use = $$(sed -n 's/^$(1) = //p' $(TECH_DIR)/tech.mk)
orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: tech synth floorplan place cts route final eco eco-layout views signoff model bench bench-b1 early \
	check-floorplan congestion grade-sdc ci clean-flow

# TECHNOLOGY SET-UP
tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: flow/tech.py
	python3 flow/tech.py --out $(TECH_DIR)

# FLOW STAGES
# SLVT is barred in synthesis only, so timing repair alone can bring it in.
ifeq ($(GRADE),)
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
else ifeq ($(GRADE),lp)
# The derivative synthesizes its own RTL. Synthesis, routing and finishing run on 8 threads and
# floorplan, placement and the clock tree on 4, each pinned, since a stage repeats exactly only
# at a fixed thread count.
ORFS_LP = $(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)"

synth: tech
	$(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS_LP) NUM_CORES=4 floorplan

place: floorplan
	$(ORFS_LP) NUM_CORES=4 place

cts: place
	$(ORFS_LP) NUM_CORES=4 cts

route: cts
	$(ORFS_LP) route

final: route
	$(ORFS_LP) finish
else ifeq ($(GRADE),b0)
# B0's layout is release 1.0's final database with the ECO of flow/b0/ applied, so the stages
# up to routing are release 1.0's. B0's own synthesis, in flow variant base_b0, is the netlist
# that the patch copies from and that equivalence compares with.
B0_SYNTH := $(FLOW_WORK)/results/asap7/sutton_rlx/base_b0

synth: tech
	$(ORFS) FLOW_VARIANT=base_b0 DONT_USE_CELLS="$(call dont_use,TECH_SYNTH_DONT_USE)" synth

final:
	$(MAKE) --no-print-directory GRADE= eco
else ifeq ($(GRADE),b1)
# B1's layout is B0's final database changed in metal by the stage of flow/b1/, so every stage
# before it is B0's, and B0's is release 1.0's with B0's ECO. B1's own synthesis, in flow variant
# base_b1, is the netlist that the stage's proof and equivalence compare with.
B1_SYNTH := $(FLOW_WORK)/results/asap7/sutton_rlx/base_b1

synth: tech
	$(ORFS) FLOW_VARIANT=base_b1 DONT_USE_CELLS="$(call dont_use,TECH_SYNTH_DONT_USE)" synth

final:
	$(MAKE) --no-print-directory GRADE=b0 eco
else
# A grade starts from the release's synthesis: the release's netlist with the grade's SDC
# becomes the grade's 1_synth.odb. ORFS's own stage targets would synthesize again at the
# grade's clock, so each stage runs by its do- target, and these rules follow its inputs.
# Floorplan, placement and the clock tree run on 4 threads and the rest on 8, each pinned,
# since a stage repeats exactly only at a fixed thread count.
GRADE_FLOW_INPUTS := flow/config.mk $(FLOW_CONFIG) flow/layer_rc.tcl \
	$(filter-out flow/scripts/eco_%.tcl,$(wildcard flow/scripts/*.tcl)) \
	$(FUNC_SDC) $(TECH_DIR)/tech.mk
ORFS_GRADE = $(ORFS) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" $(GRADE_ARGS)

synth: tech
	$(MAKE) --no-print-directory GRADE= BASE_VARIANT=base synth
	$(MAKE) --no-print-directory $(RESULTS)/1_synth.odb

floorplan: synth
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.odb

place: floorplan
	$(MAKE) --no-print-directory $(RESULTS)/3_place.odb

cts: place
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.odb

route: cts
	$(MAKE) --no-print-directory $(RESULTS)/5_route.odb

final: route
	$(MAKE) --no-print-directory $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(RELEASE_RESULTS)/1_2_yosys.v $(FUNC_SDC)
	mkdir -p $(RESULTS)
	cp $(RELEASE_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS_GRADE) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(GRADE_FLOW_INPUTS)
	$(ORFS_GRADE) NUM_CORES=4 do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS_GRADE) NUM_CORES=4 do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS_GRADE) NUM_CORES=4 do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS_GRADE) do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS_GRADE) do-finish do-gds
endif

# TIMING ECO
# Setup and hold are repaired on the routed database against its extracted parasitics, and the
# final report and GDS are written again in the flow variant 'eco', which holds the signed-off
# layout.
ifneq ($(filter b0 b1,$(GRADE)),)
eco: synth final
	$(MAKE) --no-print-directory eco-layout
else
eco: final
	$(MAKE) --no-print-directory eco-layout
endif

eco-layout: $(ECO_RESULTS)/6_final.gds

ifeq ($(GRADE),b0)
# FUNCTIONAL ECO OF STEPPING B0
# eco_cones.py compares B0's synthesis with release 1.0's, stops unless the changes are the two
# event counters and the read data bits of ID (0 and 1) and STATUS bit 9, and writes the patch
# for release 1.0's final database. eco_patch.tcl applies it with spare cells, repair, routing
# and extraction in flow variant eco_b0.
B0_PATCH := $(PROJECT)/build/b0_patch
START_RESULTS := $(FLOW_WORK)/results/asap7/sutton_rlx/eco
B0_CHANGES := 'u_regs/misrouted_count*' 'u_regs/dropped_count*' \
	'u_regs/read_data[0]/D' 'u_regs/read_data[1]/D' 'u_regs/read_data[9]/D'

.PHONY: b0-patch

b0-patch: $(B0_PATCH)/patch.tcl

$(B0_PATCH)/patch.tcl: $(B0_SYNTH)/1_synth.odb $(RELEASE_RESULTS)/1_synth.odb $(START_RESULTS)/6_final.odb \
		flow/b0/eco_cones.py flow/b0/netlist.py flow/b0/netlist_dump.tcl
	mkdir -p $(B0_PATCH)
	for entry in released:$(RELEASE_RESULTS)/1_synth.odb stepping:$(B0_SYNTH)/1_synth.odb \
			layout:$(START_RESULTS)/6_final.odb; do \
		DB=$${entry#*:} OUT=$(B0_PATCH)/$${entry%%:*}.txt \
			openroad -no_init -exit flow/b0/netlist_dump.tcl > /dev/null || exit 1; \
	done
	python3 flow/b0/eco_cones.py --out $(B0_PATCH) --expect $(B0_CHANGES) \
		--liberty $(call orfs_value,SLOW_LIB_FILES) \
		--released $(B0_PATCH)/released.txt --stepping $(B0_PATCH)/stepping.txt --layout $(B0_PATCH)/layout.txt

# The patched and placed database is kept, so that routing can run again from it alone.
$(ECO_RESULTS)/5_4_eco_placed.odb: $(B0_PATCH)/patch.tcl $(START_RESULTS)/6_final.spef \
		flow/b0/eco_patch.tcl flow/b0/spares.tcl flow/b0/report_worst.tcl $(FUNC_SDC)
	mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		SUTTON_START_RESULTS=$(START_RESULTS) SUTTON_PATCH=$(B0_PATCH)/patch.tcl \
		SUTTON_SPARES_TCL=$(PROJECT)/flow/b0/spares.tcl RUN_SCRIPT=$(PROJECT)/flow/b0/eco_patch.tcl \
		RUN_LOG_NAME_STEM=5_4_eco run
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_4_eco_placed.odb flow/b0/eco_route.tcl
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		SUTTON_START_RESULTS=$(START_RESULTS) RUN_SCRIPT=$(PROJECT)/flow/b0/eco_route.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_route run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		do-6_report do-gds
else ifeq ($(GRADE),b1)
# METAL-ONLY ECO OF STEPPING B1
# eco_map.py puts the gates of the ECO netlist on B0's free spares, nearest first. The stage
# of flow/b1/ connects them, proves the patched netlist against B1's synthesis before it routes,
# then routes every changed net and extracts, in flow variant eco_b1. No cell is added, removed,
# sized or moved.
B1_ECO := $(PROJECT)/build/b1_eco
START_RESULTS := $(FLOW_WORK)/results/asap7/sutton_rlx/eco_b0
B0_SYNTH := $(FLOW_WORK)/results/asap7/sutton_rlx/base_b0
# The proof's command goes to the stage in one quoted word, so its names carry no quotes.
B1_CHANGES := $(foreach name,misrouted dropped,$(foreach bit,0 1 2 3,u_regs/$(name)_count[$(bit)]/D)) \
	$(foreach name,misrouted dropped end_without_start init_ignored,u_regs/$(name)_seen/D) u_regs/read_data[0]/D
B1_PROOF = python3 $(PROJECT)/flow/b1/eco_proof.py --liberty $(call orfs_value,SLOW_LIB_FILES) \
	--base-synth $(B1_ECO)/base_synth.txt --synth $(B1_ECO)/synth.txt --start $(B1_ECO)/start.txt \
	--expect $(B1_CHANGES) --patched

.PHONY: b1-patch b1-terms

b1-patch: $(B1_ECO)/edits.tcl

$(B1_ECO)/edits.tcl: $(START_RESULTS)/6_final.odb $(B0_SYNTH)/1_synth.odb $(B1_SYNTH)/1_synth.odb \
		flow/b1/clear_keeps_events.eco flow/b1/eco_map.py flow/b0/netlist_dump.tcl
	mkdir -p $(B1_ECO)
	for entry in base_synth:$(B0_SYNTH)/1_synth.odb synth:$(B1_SYNTH)/1_synth.odb \
			start:$(START_RESULTS)/6_final.odb; do \
		DB=$${entry#*:} OUT=$(B1_ECO)/$${entry%%:*}.txt \
			openroad -no_init -exit flow/b0/netlist_dump.tcl > /dev/null || exit 1; \
	done
	rm -f $@
	openroad -no_init -no_splash -python -exit flow/b1/eco_map.py $(START_RESULTS)/6_final.odb \
		flow/b1/clear_keeps_events.eco $(B1_ECO)
	test -s $@

# The nets of B0's final netlist that the ECO netlist names
b1-terms: $(B1_ECO)/edits.tcl
	python3 flow/b1/find_terms.py --liberty $(call orfs_value,SLOW_LIB_FILES) --layout $(B1_ECO)/start.txt \
		--out $(B1_ECO)/terms.txt

$(ECO_RESULTS)/6_final.gds: $(B1_ECO)/edits.tcl $(START_RESULTS)/6_final.spef flow/b1/eco_stage.tcl \
		flow/b1/eco_proof.py flow/b0/eco_cones.py flow/b0/netlist.py $(FUNC_SDC)
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		SUTTON_START_RESULTS=$(START_RESULTS) SUTTON_EDITS=$(B1_ECO)/edits.tcl \
		SUTTON_DUMP_TCL=$(PROJECT)/flow/b0/netlist_dump.tcl SUTTON_PROOF="$(B1_PROOF)" \
		RUN_SCRIPT=$(PROJECT)/flow/b1/eco_stage.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		do-6_report do-gds
else

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/scripts/eco_repair.tcl \
		flow/scripts/eco_reroute.tcl $(FUNC_SDC)
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		SUTTON_BASE_RESULTS=$(RESULTS) RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_repair.tcl \
		RUN_LOG_NAME_STEM=5_4_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(eco_reroute_steps)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" do-6_report do-gds
endif

# The whole-block route after the timing ECO, which acts only where the ECO left router markers.
# The ECO then runs again from the rerouted database and its extraction, and must leave none.
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/sutton_rlx/$(ECO_VARIANT)
define eco_reroute_steps
$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
	RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_reroute.tcl RUN_LOG_NAME_STEM=5_5_eco_reroute run
if [ -s $(ECO_RESULTS)/rerouted/6_final.odb ]; then \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) DONT_USE_CELLS="$(call dont_use,TECH_DONT_USE)" \
		SUTTON_BASE_RESULTS=$(ECO_RESULTS)/rerouted RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_repair.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_rerouted run || exit 1; \
	test -s $(ECO_RESULTS)/6_1_fill.odb || exit 1; \
	if [ -s $(ECO_REPORTS)/eco_route_drc.rpt ]; then \
		echo "eco: the ECO after the whole-block route left router markers"; exit 1; \
	fi; \
fi
endef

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
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEWS)/func_view.sdc
	VIEW=lef $(VIEW_SESSION)
	VIEW=liberty VIEW_CORNER=slow VIEW_SDC=$(VIEWS)/func_view.sdc \
		VIEW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" $(VIEW_SESSION)
	VIEW=liberty VIEW_CORNER=fast VIEW_SDC=$(VIEWS)/func_view.sdc \
		VIEW_LIBS="$(call orfs_value,FAST_LIB_FILES)" $(VIEW_SESSION)
	scripts/view_figures --views $(VIEWS) --sdc $(FUNC_SDC) --out $(VIEWS)/sutton_rlx_ports.txt
	for corner in SS:slow FF:fast; do \
		ODB_FILE=$(ECO_RESULTS)/6_final.odb SPEF_FILE=$(ECO_RESULTS)/6_final.spef \
			SDC_FILE=$(VIEWS)/func_view.sdc CORNER=$${corner%%:*} \
			OUT_FILE=$(VIEWS)/sutton_rlx_port_derates_$${corner##*:}.txt \
			openroad -no_init -exit -threads 8 scripts/port_derates.tcl || exit 1; \
	done
	for entry in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
		VIEW=sdc VIEW_MODE=$${entry%%:*} VIEW_SDC=$${entry#*:} \
			VIEW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" $(VIEW_SESSION) || exit 1; \
	done
	mkdir -p $(VIEWS)/setup
	cd $(TECH_DIR) && cp tech.mk tech.rpt dont_use.txt clock_cells.txt hold_buffers.txt $(VIEWS)/setup/
	cp flow/layer_rc.tcl $(MARGIN_TABLE_FILE) $(VIEWS)/setup/
	rm -rf $(VIEWS)/setup/rc_fit $(VIEWS)/setup/margin_table
	scripts/rc_fit $(RC_FIT_ARGS) --evaluate flow/layer_rc.tcl --out $(VIEWS)/setup/rc_fit \
		--table $(VIEWS)/setup/rc_fit/refit_layer_rc.tcl > $(VIEWS)/setup/rc_fit.log 2>&1 || true
	grep -h '^RC_FIT' $(VIEWS)/setup/rc_fit.log
	test -s $(VIEWS)/setup/rc_fit/rc_fit.rpt
	$(if $(filter b0 b1,$(GRADE)),echo "$(MARGIN_MISSED)" > $(VIEWS)/setup/margin_table.txt, \
		RESULTS_DIR=$(RESULTS) SDC_FILE=$(FUNC_SDC) scripts/margin_table --table $(MARGIN_TABLE_FILE) \
		--signed-off $(ECO_RESULTS)/6_final.odb --spef $(SLOW_SPEF) --out $(VIEWS)/setup/margin_table)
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
	PLACED_DB=$(PLACED) REPORT_DIR=$(FLOW_WORK)/reports/asap7/sutton_rlx/$(BASE_VARIANT) \
		openroad -no_init -exit -threads 8 flow/scripts/congestion.tcl

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench$(GRADE)

# The top-level bench on stepping B1's RTL, the stepping that ships
bench-b1:
	signoff run signoff/sutton_rlx_b1.toml --only lock,design,bench --out build/signoff/bench_b1

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# The grade's SDC of each mode must equal what constraints/grade.py writes from the release's.
grade-sdc:
	python3 constraints/grade.py --check

# LOW-POWER DERIVATIVE SOURCES
# The derivative's copies of released RTL files are the released file with a patch applied,
# and its SDC of each mode is the release's below a first line of its own. lp-sources fails
# when a committed copy differs from what the rules give.
LP_PATCHES := $(wildcard rtl_lp/*.patch)

.PHONY: lp-rtl lp-sources

lp-rtl: $(LP_PATCHES:.patch=.sv)

rtl_lp/%.sv: rtl/%.sv rtl_lp/%.patch
	patch --quiet --output=$@ rtl/$*.sv rtl_lp/$*.patch

# $(call patched_sources,FOLDER,LABEL[,BASE]) fails when a copy in FOLDER differs from its source
# in BASE (rtl by default) with the patch applied.
patched_sources = for patch in $(wildcard $(1)/*.patch); do \
		name=$$(basename $$patch .patch); \
		patch --quiet --output=- $(or $(3),rtl)/$$name.sv $$patch | cmp -s - $(1)/$$name.sv \
			|| { echo "$(2) FAIL $(1)/$$name.sv is out of date with its patch"; exit 1; }; \
	done

lp-sources:
	@$(call patched_sources,rtl_lp,LP_SOURCES)
	@for mode in func shift; do \
		tail -n +2 constraints/$${mode}_lp.sdc | cmp -s - constraints/$$mode.sdc \
			|| { echo "LP_SOURCES FAIL constraints/$${mode}_lp.sdc differs from the release's"; exit 1; }; \
	done
	@echo "LP_SOURCES PASS $(words $(LP_PATCHES)) patched RTL files, 2 SDC files"

# STEPPING B0 SOURCES, UNIT BENCH AND SPARES
# B0's register block is the released file with a patch applied, and b0-sources fails when the
# committed copy differs from it. Saturation takes 2^29 cycles from the ports, so a unit bench
# of the register block presets the counters; its mutants of the saturation logic must each be
# caught.
B0_PATCHES := $(wildcard rtl_b0/*.patch)

.PHONY: b0-rtl b0-sources regs-unit regs-unit-mutants spare-inventory cone-slack b0-picture

b0-rtl: $(B0_PATCHES:.patch=.sv)

rtl_b0/%.sv: rtl/%.sv rtl_b0/%.patch
	patch --quiet --output=$@ rtl/$*.sv rtl_b0/$*.patch

b0-sources:
	@$(call patched_sources,rtl_b0,B0_SOURCES)
	@echo "B0_SOURCES PASS $(words $(B0_PATCHES)) patched RTL files"

regs-unit:
	scripts/regs_unit

regs-unit-mutants:
	scripts/regs_unit --mutants

spare-inventory:
	scripts/spare_inventory $(CHECK_DB) $(CHECKS_OUT)/spare_inventory \
		$(if $(filter b1,$(GRADE)),--used $(B1_ECO)/spares_used.txt)

# Worst setup at SS and hold at FF of the changed registers' data pins
cone-slack:
	for corner in SS FF; do \
		ODB_FILE=$(CHECK_DB) SPEF_FILE=$(SLOW_SPEF) CORNER=$$corner \
			PATCH_FILE=$(if $(filter b1,$(GRADE)),$(B1_ECO)/edits.tcl,$(B0_PATCH)/patch.tcl) \
			openroad -no_init -exit -threads 4 flow/b0/cone_slack.tcl | grep CONE_SLACK || exit 1; \
	done

# The layout picture with the spare cells in black and the ECO's cells in red
b0-picture:
	openroad -python -exit scripts/layout_picture.py $(CHECK_DB) $(CHECKS_OUT)/route-b0.png 800 \
		--spares --mark $(ECO_RESULTS)/eco_b0_cells.txt

# STEPPING B1 SOURCES, UNIT BENCH, PICTURE AND LAYERS
# B1's register block is B0's with a patch applied. The unit bench runs with B1's checks.
B1_PATCHES := $(wildcard rtl_b1/*.patch)

.PHONY: b1-rtl b1-sources regs-unit-b1 regs-unit-b1-mutants b1-picture b1-layers

b1-rtl: $(B1_PATCHES:.patch=.sv)

rtl_b1/%.sv: rtl_b0/%.sv rtl_b1/%.patch
	patch --quiet --output=$@ rtl_b0/$*.sv rtl_b1/$*.patch

b1-sources:
	@$(call patched_sources,rtl_b1,B1_SOURCES,rtl_b0)
	@echo "B1_SOURCES PASS $(words $(B1_PATCHES)) patched RTL files"

regs-unit-b1:
	scripts/regs_unit --stepping b1

regs-unit-b1-mutants:
	scripts/regs_unit --stepping b1 --mutants

# The layout picture with the spare cells in black and the spares that B1 takes in red
b1-picture:
	awk '$$1 == "used" { print $$2 }' $(B1_ECO)/spares_used.txt > $(CHECKS_OUT)/b1_used.txt
	openroad -python -exit scripts/layout_picture.py $(CHECK_DB) $(CHECKS_OUT)/route-b1.png 800 \
		--spares --mark $(CHECKS_OUT)/b1_used.txt --used --nets $(ECO_RESULTS)/eco_b1_nets.txt

# Shapes changed on each layer of the GDS against B0's
b1-layers:
	mkdir -p $(CHECKS_OUT)
	$(PYTHON_EXE) flow/b1/layer_changes.py $(FLOW_WORK)/results/asap7/sutton_rlx/eco_b0/6_final.gds \
		$(ECO_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(CHECKS_OUT)/layer_changes.rpt

# Every bench run on the derivative and on release 1.0, with their port traces compared wherever
# the data is qualified.
.PHONY: trace-compare

trace-compare:
	scripts/trace_compare

ci: grade-sdc lp-sources trace-compare b0-sources regs-unit regs-unit-mutants b1-sources regs-unit-b1 \
	regs-unit-b1-mutants bench bench-b1 place early check-floorplan

# POWER SPLIT
# Release 1.0's sign-off power by SRAM pin, unit and register group, with each bank's accesses
# counted in an RTL run of the bench's workload. It reads a sign-off power run of release 1.0
# (signoff run signoff/sutton_rlx.toml --only power --out POWER_RUN) and starts none.
POWER_RUN ?= build/signoff/power_rel

.PHONY: power-split

power-split:
	scripts/power_split --run $(POWER_RUN) --out build/power_split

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
	DESIGN_JSON=$(DESIGN_JSON) scripts/xcheck.sh

SYNTH_NETLIST ?= $(or $(B1_SYNTH),$(B0_SYNTH),$(RESULTS))/1_2_yosys.v

xcheck-netlist:
	scripts/xcheck.sh $(SYNTH_NETLIST)

check-cells: tech
	SLVT_CAP_PERCENT=$(call dont_use,TECH_SLVT_CAP_PERCENT) \
	ODB_FILE=$(CHECK_DB) REPORT_FILE=$(CHECKS_OUT)/cell_report.rpt \
		openroad -no_init -exit -threads 4 scripts/cell_report.tcl

check-clock:
	SRAM_GATES=$(if $(filter lp,$(GRADE)),1,0) SDC_FILE=$(FUNC_SDC) ODB_FILE=$(CHECK_DB) SPEF_FILE=$(SLOW_SPEF) REPORT_FILE=$(CHECKS_OUT)/clock_report.rpt \
		openroad -no_init -exit -threads 4 scripts/clock_report.tcl

scan-shift:
	scripts/scan_shift --chains $(RESULTS)/scan_chains.txt --out $(CHECKS_OUT)/scan_shift $(CHECK_DB)

idle-power:
	SDC_FILE=$(FUNC_SDC) scripts/idle_power --period $(PERIOD_NS) --out $(CHECKS_OUT)/idle_power \
		$(if $(TYPICAL_SPEF),--spef $(TYPICAL_SPEF)) $(CHECK_DB)

# TREE POWER
# Power on the bench's workload run from a stage database with a built tree, with the SRAM
# figure of the limits. Parasitics are estimated from placement unless TREE_SPEF names a SPEF.
TREE_DB ?= $(RESULTS)/4_cts.odb
TREE_SPEF ?=

.PHONY: tree-power

tree-power:
	SDC_FILE=$(FUNC_SDC) DESIGN_JSON=$(DESIGN_JSON) LIMITS_FILE=$(SIGNOFF_CONFIG:.toml=.limits.toml) \
		scripts/tree_power --period $(PERIOD_NS) --out $(CHECKS_OUT)/tree_power \
		$(if $(TREE_SPEF),--spef $(TREE_SPEF)) $(TREE_DB)

# rc-fit judges the flow's table on the final layout and reports a refit beside it. rc-table
# writes the refit over the flow's table, so every stage must then run again.
RC_FIT_ARGS = --routed $(ECO_RESULTS)/6_final.odb --unrouted $(RESULTS)/4_cts.odb \
	--route-setup flow/scripts/route_layers.tcl

rc-fit:
	scripts/rc_fit $(RC_FIT_ARGS) --evaluate flow/layer_rc.tcl --out $(CHECKS_OUT)/rc_fit

rc-table:
	scripts/rc_fit $(RC_FIT_ARGS) --evaluate "" --table flow/layer_rc.tcl --out build/checks/rc_table

# A stepping keeps release 1.0's placement and clock tree, so it has no post-CTS database of its
# own to hold against its signed-off slack: the check fails as missed.
MARGIN_MISSED = MARGIN_TABLE FAIL missed: $(GRADE)'s layout keeps release 1.0's placement and clock tree, \
	so it has no post-CTS database of its own

margin-table:
ifneq ($(filter b0 b1,$(GRADE)),)
	@echo "$(MARGIN_MISSED)"; exit 1
else
	RESULTS_DIR=$(RESULTS) SDC_FILE=$(FUNC_SDC) scripts/margin_table --table $(MARGIN_TABLE_FILE) \
		--out $(CHECKS_OUT)/margin_table --signed-off $(ECO_RESULTS)/6_final.odb $(MARGIN_ARGS) \
		$(if $(SLOW_SPEF),--spef $(SLOW_SPEF))
endif

checks: xcheck xcheck-netlist check-cells check-clock scan-shift idle-power rc-fit margin-table \
	$(if $(filter lp,$(GRADE)),lp-sources trace-compare) \
	$(if $(filter b0,$(GRADE)),b0-sources regs-unit regs-unit-mutants spare-inventory cone-slack) \
	$(if $(filter b1,$(GRADE)),b1-sources regs-unit-b1 regs-unit-b1-mutants spare-inventory cone-slack b1-layers)
