# lookup_engine: implementation flow and checks

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PLATFORM_DIR := $(abspath $(BUILD)/platform/asap7)
WORK_HOME := $(abspath $(BUILD)/orfs)
RESULTS := $(WORK_HOME)/results/asap7/lookup_engine/base
STAMPS := $(BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Inputs of each stage. A stage reruns when the content of its inputs changes,
# which a hash file records: it is rewritten only when the hash differs, so
# make sees a new date only then.
PLATFORM_INPUTS := flow/setup_platform.sh $(FLOW_HOME)/platforms/asap7/config.mk
YOSYS_INPUTS := $(RTL) flow/config.mk
SYNTH_INPUTS := $(wildcard constraints/*.sdc) flow/post_synth.tcl flow/scan_swap.tcl flow/checks.tcl
FLOORPLAN_INPUTS := flow/config.mk flow/wire_rc.tcl $(wildcard flow/layer_rc.tcl) flow/floorplan.tcl flow/pins.tcl flow/pin_targets.tcl flow/macros.tcl flow/pdn.tcl \
	flow/post_floorplan.tcl flow/check_supply.tcl flow/checks.tcl
PLACE_INPUTS := flow/config.mk flow/spares.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/port_cells.tcl flow/pre_resize.tcl flow/post_resize.tcl flow/post_place.tcl flow/checks.tcl
CTS_INPUTS := flow/config.mk flow/pre_cts.tcl flow/clock_sizes.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/post_cts.tcl \
	flow/cts_balance.tcl flow/cts_repair.tcl flow/clock_slew.tcl flow/critical_nets.tcl flow/load_wires.tcl flow/checks.tcl $(wildcard constraints/*.sdc)
GRT_INPUTS := flow/config.mk flow/pre_grt.tcl flow/grt_wires.tcl flow/grt_repair.tcl flow/clock_slew.tcl flow/clock_sizes.tcl flow/post_grt.tcl flow/load_wires.tcl flow/checks.tcl $(wildcard constraints/*.sdc)
ROUTE_INPUTS := flow/config.mk
# Filler cells of every flavour: the filler placer wants a filler of each
# flavour that the rows hold (DPL-0050: no fillers found for RVTN).
FILLERS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
FILL_FIELDS := echo $(FILLERS);
ECO_INPUTS := flow/config.mk flow/eco_extract.tcl flow/eco.tcl flow/clock_sizes.tcl flow/load_wires.tcl flow/checks.tcl $(wildcard constraints/*.sdc)
FINAL_INPUTS := scripts/port_slack.tcl flow/config.mk flow/pre_final.tcl flow/post_final.tcl flow/final_timing.tcl flow/load_wires.tcl flow/checks.tcl $(wildcard constraints/*.sdc)

define content_hash
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(2); $(3) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Only the top, the files and the include folders of design.json reach synthesis.
DESIGN_FIELDS := python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], d["files"], d["inc"])';

$(eval $(call content_hash,platform,$(PLATFORM_INPUTS)))
$(eval $(call content_hash,yosys,$(STAMPS)/platform.hash $(YOSYS_INPUTS),$(DESIGN_FIELDS)))
$(eval $(call content_hash,synth,$(STAMPS)/yosys.hash $(SYNTH_INPUTS)))
$(eval $(call content_hash,floorplan,$(STAMPS)/synth.hash $(FLOORPLAN_INPUTS)))
$(eval $(call content_hash,place,$(STAMPS)/floorplan.hash $(PLACE_INPUTS)))
$(eval $(call content_hash,cts,$(STAMPS)/place.hash $(CTS_INPUTS)))
$(eval $(call content_hash,grt,$(STAMPS)/cts.hash $(GRT_INPUTS)))
$(eval $(call content_hash,route,$(STAMPS)/grt.hash $(ROUTE_INPUTS)))
$(eval $(call content_hash,fill,$(STAMPS)/route.hash,$(FILL_FIELDS)))
$(eval $(call content_hash,eco,$(STAMPS)/fill.hash $(ECO_INPUTS)))
$(eval $(call content_hash,final,$(STAMPS)/eco.hash $(FINAL_INPUTS)))

.PHONY: FORCE
FORCE:

# Stages
.PHONY: platform synth floorplan place cts grt route fill eco final

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(STAMPS)/platform.hash
	flow/setup_platform.sh $(PLATFORM_DIR)

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/yosys.hash | $(PLATFORM_DIR)/config.mk
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys

# The netlist is read with the constraints as they are now, and the scan swap
# follows, so a change to either leaves the Yosys run alone. The swap replaces
# every flop, which strips the exceptions of their register pins in the SDC that
# ORFS writes next. The floorplan therefore reads our own SDC again.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash | $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp constraints/func.sdc $(RESULTS)/1_synth.sdc

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_balance.tcl) RUN_LOG_NAME_STEM=4_2_cts_balance
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_repair.tcl) RUN_LOG_NAME_STEM=4_3_cts_repair
	$(ORFS) run CORNERS=typ CLOCK_SLEW_STAGE=cts RUN_SCRIPT=$(abspath flow/clock_slew.tcl) RUN_LOG_NAME_STEM=4_4_clock_slew

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash | $(RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_1_grt_routes.odb
	mv $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_1_grt_routes.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/grt_repair.tcl) RUN_LOG_NAME_STEM=5_1_2_grt_repair
	$(ORFS) run CORNERS=typ CLOCK_SLEW_STAGE=grt RUN_SCRIPT=$(abspath flow/clock_slew.tcl) RUN_LOG_NAME_STEM=5_1_3_clock_slew

# Detailed routing
route: $(RESULTS)/5_2_route.odb

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.hash | $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	$(ORFS) do-5_2_route

# Filler cells
fill: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/fill.hash | $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_3_fillcell FILL_CELLS="$(FILLERS)"

# Repair on the routed database
# Two rounds, each an extraction in a session of its own (flow/eco_extract.tcl)
# and a repair (flow/eco.tcl): the first repairs the filled database, clock
# included, and writes 5_4_eco.odb; the second repairs what the extraction of
# that shows and writes 5_route.odb and 5_route.sdc, which the final stage
# reads. A round with nothing to repair passes its database unchanged. The fill
# after a repair needs the same fillers as the fill stage.
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/eco.hash | $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco* $(RESULTS)/5_5_eco* $(RESULTS)/5_route_placed.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract \
		ECO_INPUT=5_3_fillcell ECO_SPEF=5_4_eco.spef
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco FILL_CELLS="$(FILLERS)" \
		ECO_INPUT=5_3_fillcell ECO_SPEF=5_4_eco.spef ECO_OUTPUT=5_4_eco ECO_CLOCK_EDITS=1
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_5_eco_extract \
		ECO_INPUT=5_4_eco ECO_SPEF=5_5_eco.spef
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco FILL_CELLS="$(FILLERS)" \
		ECO_INPUT=5_4_eco ECO_SPEF=5_5_eco.spef ECO_OUTPUT=5_route ECO_CLOCK_EDITS=0

# Final report on the extracted design, then the GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.hash | $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final_timing.tcl) RUN_LOG_NAME_STEM=6_final_timing
	for corner in slow typ fast; do \
		PORT_SLACK_ODB=$(RESULTS)/6_final.odb PORT_SLACK_SPEF=$(RESULTS)/6_final.spef \
		PORT_HOLD_MARGIN_PS=$(call margin,ECO_HOLD_SLACK_MARGIN) PORT_HOLD_STOP=1 $(ORFS) run CORNERS=$$corner \
		RUN_SCRIPT=$(abspath scripts/port_slack.tcl) RUN_LOG_NAME_STEM=6_port_hold_$$corner || exit 1; \
	done
	$(ORFS) do-gds

# Pin targets
# The mean position of the logic behind each link pin, from a placed database,
# which flow/pins.tcl orders the pins by. Written into flow/ and committed.
PIN_TARGETS_ODB := $(RESULTS)/3_place.odb
PIN_TARGETS_RUN := this build
.PHONY: pin-targets
pin-targets:
	PIN_TARGETS_ODB=$(abspath $(PIN_TARGETS_ODB)) PIN_TARGETS_RUN="$(PIN_TARGETS_RUN)" PIN_TARGETS_OUT=$(abspath flow/pin_targets.tcl) \
		openroad -exit -no_init -threads 2 scripts/write_pin_targets.tcl

# Everything CI runs of the flow
# Port slack, setup at SS and hold at each corner, on the tree database (wires
# from placement) and the global route (its stored routes), with the
# constraints that each stage wrote, and on the final database with its
# extraction and constraints/func.sdc as sign-off reads them, one corner a
# session (SS, TT, FF); each against the hold margin of the stage that wrote
# the database
.PHONY: port-slack
margin = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
port-slack: | $(PLATFORM_DIR)/config.mk
	PORT_SLACK_ODB=$(RESULTS)/4_cts.odb PORT_SLACK_SDC=$(RESULTS)/4_cts.sdc PORT_HOLD_MARGIN_PS=$(call margin,CTS_HOLD_SLACK_MARGIN) $(ORFS) run \
		RUN_SCRIPT=$(abspath scripts/port_slack.tcl) RUN_LOG_NAME_STEM=port_slack_cts
	PORT_SLACK_ODB=$(RESULTS)/5_1_grt.odb PORT_SLACK_SDC=$(RESULTS)/5_1_grt.sdc PORT_SLACK_GUIDES=$(RESULTS)/route.guide \
		PORT_HOLD_MARGIN_PS=$(call margin,GRT_HOLD_SLACK_MARGIN) $(ORFS) run \
		RUN_SCRIPT=$(abspath scripts/port_slack.tcl) RUN_LOG_NAME_STEM=port_slack_grt
	for corner in slow typ fast; do \
		PORT_SLACK_ODB=$(RESULTS)/6_final.odb PORT_SLACK_SPEF=$(RESULTS)/6_final.spef \
		PORT_HOLD_MARGIN_PS=$(call margin,ECO_HOLD_SLACK_MARGIN) $(ORFS) run CORNERS=$$corner \
		RUN_SCRIPT=$(abspath scripts/port_slack.tcl) RUN_LOG_NAME_STEM=port_slack_final_$$corner || exit 1; \
	done

# Instances, registers, clock, hold and spare cells of the tree, global route
# and final databases (scripts/cell_counts.tcl)
.PHONY: cell-counts
cell-counts:
	for stage in 4_cts 5_1_grt 6_final; do \
		CELL_COUNTS_ODB=$(RESULTS)/$$stage.odb openroad -exit -no_init -no_splash -threads 1 scripts/cell_counts.tcl || exit 1; \
	done

.PHONY: ci-flow check-floorplan check-dont-use early

ci-flow: place check-floorplan check-dont-use early

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

check-dont-use: place
	DONT_USE_CHECK_ODB=$(RESULTS)/3_place.odb $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_dont_use.tcl) \
		RUN_LOG_NAME_STEM=check_dont_use

early: place
	signoff run signoff/lookup_engine.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff-early

# Full sign-off
# Every result is rebuilt from a clean start. The sign-off run and each of our
# own checks run whatever the others gave, and the last step fails if any of
# them did, naming them.
SIGNOFF_OUT := $(BUILD)/signoff/lookup_engine
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS :=
FAILED_CHECKS := $(BUILD)/signoff/failed_checks.txt

.PHONY: signoff signoff-run signoff-base checks-base signoff-verdict

signoff:
	$(MAKE) --no-print-directory clean
	@mkdir -p $(BUILD)/signoff
	@rm -f $(FAILED_CHECKS)
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory signoff-base
	$(MAKE) --no-print-directory signoff-verdict

signoff-run:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(FAILED_CHECKS)
	$(MAKE) --no-print-directory signoff-base
	$(MAKE) --no-print-directory signoff-verdict

signoff-base:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/lookup_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
		|| echo "signoff run" >> $(FAILED_CHECKS)
	$(MAKE) --no-print-directory checks-base

checks-base:
	@mkdir -p $(BUILD)/signoff
	CLOCK_TREE_ODB=$(RESULTS)/4_cts.odb $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) \
		RUN_LOG_NAME_STEM=check_clock_tree_cts || echo "check_clock_tree.tcl on 4_cts.odb" >> $(FAILED_CHECKS)
	CLOCK_TREE_ODB=$(RESULTS)/6_final.odb $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) \
		RUN_LOG_NAME_STEM=check_clock_tree_final || echo "check_clock_tree.tcl on 6_final.odb" >> $(FAILED_CHECKS)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_vt_share.tcl) RUN_LOG_NAME_STEM=check_vt_share \
		|| echo "check_vt_share.tcl" >> $(FAILED_CHECKS)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_correlation.tcl) RUN_LOG_NAME_STEM=check_correlation \
		|| echo "check_correlation.tcl" >> $(FAILED_CHECKS)
	FLOORPLAN_CHECK_ODB=$(RESULTS)/6_final.odb $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
		RUN_LOG_NAME_STEM=check_floorplan_final || echo "check_floorplan.tcl on 6_final.odb" >> $(FAILED_CHECKS)
	SPARE_REACH_ODB=$(RESULTS)/6_final.odb $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_spare_reach.tcl) \
		RUN_LOG_NAME_STEM=check_spare_reach || echo "check_spare_reach.tcl on 6_final.odb" >> $(FAILED_CHECKS)
	scripts/scan_shift_sim.sh $(RESULTS)/6_final.odb || echo "scan_shift_sim.sh on 6_final.odb" >> $(FAILED_CHECKS)
	DONT_USE_CHECK_ODB=$(RESULTS)/6_final.odb $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_dont_use.tcl) \
		RUN_LOG_NAME_STEM=check_dont_use_final || echo "check_dont_use.tcl on 6_final.odb" >> $(FAILED_CHECKS)

signoff-verdict:
	@if [ -s $(FAILED_CHECKS) ]; then echo "signoff: failed:"; sed 's/^/  /' $(FAILED_CHECKS); exit 1; fi
	@echo "signoff: no sign-off run and no own check failed (an open item is not a failure: read each verdict)"

# Model and bench
.PHONY: model cases bench

model:
	model/murphi/run.sh

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/lookup_engine.toml --only lock,design,bench --out $(BUILD)/signoff-bench

.PHONY: clean
clean:
	rm -rf $(WORK_HOME) $(BUILD)/platform $(STAMPS) $(BUILD)/signoff-early $(BUILD)/signoff-bench $(BUILD)/signoff

# Continuous integration: the model's tests, the function checks, the flow through placement with its
# checks and the four-state reset simulation. The function checks and the reset simulation run beside
# the flow (they share none of its files), and the early sign-off runs beside the other checks of the
# placed design; each side step writes to a log of its own under build/ci, printed when it ends. Every
# step runs whatever the others gave; the last line names the steps that failed, and then make fails.
CI_STEPS := 9
CI_LOGS := $(BUILD)/ci
# Once the placed design is built, the steps that read it take it as it is (-o), so that two makes
# side by side never rewrite the same stage hash.
CI_PLACED := -o $(RESULTS)/3_place.odb

.PHONY: ci function floorplan-bad dont-use-bad reset-x

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@failed=""; \
	/usr/bin/python3 -m pytest -q tests/test_model.py tests/test_views_arcs.py tests/test_pin_table.py || failed="$$failed pytest"; \
	$(MAKE) --no-print-directory function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory reset-x > $(CI_LOGS)/reset-x.log 2>&1 & reset=$$!; \
	if $(MAKE) --no-print-directory place; then \
	  $(MAKE) --no-print-directory $(CI_PLACED) early > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	  $(MAKE) --no-print-directory $(CI_PLACED) check-floorplan || failed="$$failed check-floorplan"; \
	  $(MAKE) --no-print-directory $(CI_PLACED) floorplan-bad || failed="$$failed floorplan-bad"; \
	  $(MAKE) --no-print-directory $(CI_PLACED) check-dont-use || failed="$$failed check-dont-use"; \
	  $(MAKE) --no-print-directory $(CI_PLACED) dont-use-bad || failed="$$failed dont-use-bad"; \
	  wait $$early || failed="$$failed early"; \
	  echo "== early (beside the floorplan checks)"; cat $(CI_LOGS)/early.log; \
	else \
	  failed="$$failed place check-floorplan early floorplan-bad check-dont-use dont-use-bad"; \
	fi; \
	wait $$function || failed="$$failed function"; \
	echo "== function (beside the flow)"; cat $(CI_LOGS)/function.log; \
	wait $$reset || failed="$$failed reset-x"; \
	echo "== reset-x (beside the flow)"; cat $(CI_LOGS)/reset-x.log; \
	if [ -n "$$failed" ]; then \
	  echo "ci: failed:$$failed"; exit 1; \
	fi; \
	echo "ci: $(CI_STEPS) passed, 0 failed"

function:
	signoff run signoff/lookup_engine.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff-function

floorplan-bad: place
	tests/cases/floorplan_bad/run.sh

dont-use-bad: place
	tests/cases/dont_use_bad/run.sh

reset-x:
	scripts/sim_reset_x.sh

# Hand-off views
# GDS, abstract LEF, timing models at SS, TT and FF, netlists, SPEF and the
# mode constraints of the final database, each read back once as a parent
# would read it. VIEWS_RESULTS can name the results of another run, which are
# only read. views-readback times other models (VIEWS_MODELS) against the flat
# slack of the last make views, into VIEWS_READBACK.
VIEWS := $(BUILD)/views
VIEWS_RESULTS := $(RESULTS)
VIEWS_MODELS := $(VIEWS)/lib
VIEWS_READBACK := $(VIEWS)/readback
VIEWS_CHECK_LOG := views_check
VIEWS_CORNERS := SS TT FF
VIEWS_THREADS := 3
VIEWS_LOADS := 1 20
VIEWS_WORK := $(WORK_HOME)/objects/asap7/lookup_engine/base/views
PYTHON_EXE ?= python3
VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_THREADS) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_RESULTS=$(abspath $(VIEWS_RESULTS)) \
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_LOADS="$(VIEWS_LOADS)" run
VIEWS_LOGS := $(WORK_HOME)/logs/asap7/lookup_engine/base

.PHONY: views views-readback

views: | $(PLATFORM_DIR)/config.mk
	@test -f $(VIEWS_RESULTS)/6_final.odb -a -f $(VIEWS_RESULTS)/6_final.gds \
		|| { echo "views: no final database and GDS in $(VIEWS_RESULTS); run make signoff first" >&2; exit 1; }
	rm -rf $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)/views_*.log
	mkdir -p $(VIEWS)/gds $(VIEWS)/sdc
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/gds/lookup_engine.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(VIEWS)/sdc/
	$(VIEWS_RUN) RUN_SCRIPT=$(abspath scripts/views_layout.tcl) RUN_LOG_NAME_STEM=views_layout

# One session a corner: with several corners loaded, the fast model gets the
# slow clock to output. The arcs of each model then come from the flat slack,
# the outputs' at the constraints' load and at VIEWS_LOADS (fF) as well.
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) VIEWS_CORNER=$$corner RUN_SCRIPT=$(abspath scripts/views_timing.tcl) RUN_LOG_NAME_STEM=views_$$corner; \
		$(PYTHON_EXE) scripts/views_arcs.py $(VIEWS_WORK)/lookup_engine_$$corner.lib \
			$(VIEWS)/sdc/lookup_engine_func_$$corner.sdc $(VIEWS)/lib/lookup_engine_$$corner.arrival \
			$(VIEWS)/readback/flat_$$corner.txt $(VIEWS)/lib \
			$(foreach load,$(VIEWS_LOADS),$(load)=$(VIEWS)/readback/flat_$${corner}_$(load)fF.txt) \
			| tee -a $(VIEWS_LOGS)/views_$$corner.log; \
	done

# Read-back
	$(MAKE) --no-print-directory views-readback
	$(PYTHON_EXE) scripts/views_check.py $(VIEWS) lookup_engine | tee $(VIEWS_LOGS)/views_gds.log
	grep -h '^views:' $(VIEWS_LOGS)/views_*.log > $(VIEWS)/readback.txt
	@cat $(VIEWS)/readback.txt

views-readback: | $(PLATFORM_DIR)/config.mk
	@test -f $(VIEWS)/lef/lookup_engine.lef || { echo "views: no views in $(VIEWS); run make views first" >&2; exit 1; }
	mkdir -p $(VIEWS_READBACK)
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) VIEWS_CORNER=$$corner VIEWS_MODELS=$(abspath $(VIEWS_MODELS)) VIEWS_READBACK=$(abspath $(VIEWS_READBACK)) \
			RUN_SCRIPT=$(abspath scripts/views_check.tcl) RUN_LOG_NAME_STEM=$(VIEWS_CHECK_LOG)_$$corner; \
	done

# Pictures
# The routed layout and the clock tree of a run, drawn into doc/. The layout
# comes from the final database and the clock arrivals from the tree database,
# timed at the slow corner. PICTURES_RESULTS can name the results of another
# run, which are only read.
PICTURES := $(BUILD)/pictures
PICTURES_RESULTS := $(RESULTS)
PICTURES_DOC := doc
PICTURES_THREADS := 2
PICTURES_RUN = $(ORFS) NUM_CORES=$(PICTURES_THREADS) run

# Pin table of the views' abstract LEF, committed as doc/pins.csv with the run
# that made the views
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_TABLE_RUN)" || { echo "pin-table: name the run in PIN_TABLE_RUN" >&2; exit 1; }
	python3 scripts/pin_table.py $(VIEWS)/lef/lookup_engine.lef "$(PIN_TABLE_RUN)" > doc/pins.csv.tmp
	mv doc/pins.csv.tmp doc/pins.csv

.PHONY: pictures

pictures: | $(PLATFORM_DIR)/config.mk
	@test -f $(PICTURES_RESULTS)/6_final.odb -a -f $(PICTURES_RESULTS)/4_cts.odb \
		|| { echo "pictures: no final and tree databases in $(PICTURES_RESULTS)" >&2; exit 1; }
	mkdir -p $(PICTURES) $(PICTURES_DOC)
	IMAGE_ODB=$(abspath $(PICTURES_RESULTS))/6_final.odb IMAGE_SHAPES=$(abspath $(PICTURES))/layout_shapes.txt \
		$(PICTURES_RUN) RUN_SCRIPT=$(abspath scripts/layout_shapes.tcl) RUN_LOG_NAME_STEM=pictures_layout
	IMAGE_ODB=$(abspath $(PICTURES_RESULTS))/4_cts.odb IMAGE_SHAPES=$(abspath $(PICTURES))/clock_tree_shapes.txt \
		$(PICTURES_RUN) RUN_SCRIPT=$(abspath scripts/clock_tree_shapes.tcl) RUN_LOG_NAME_STEM=pictures_clock_tree
	klayout -zz -r scripts/layout_image.py -rd shapes=$(PICTURES)/layout_shapes.txt -rd png=$(PICTURES_DOC)/layout.png
	klayout -zz -r scripts/clock_tree_image.py -rd shapes=$(PICTURES)/clock_tree_shapes.txt \
		-rd png=$(PICTURES_DOC)/clock_tree.png
