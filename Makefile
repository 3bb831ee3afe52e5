# Calambac-DICT build: synthesis and layout stages, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/simulation.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8
export RUN_LENGTH ?=

BUILD := build
GRADE := $(BUILD)/grade/long_life.tcl

# Configurations. Base C is the mainline layout. The compact derivative,
# added in release 1.7, takes base C's synthesized netlist and the flow's
# scripts, with its own settings on top of base C's (flow/compact.tcl), its
# own build folder, sign-off configuration and views. CONFIG=compact selects
# it; the targets signoff, handoff and views cover both.
CONFIG ?= base
BASE_FLOW := $(BUILD)/flow
ifeq ($(CONFIG),base)
  FLOW := $(BASE_FLOW)
  FLOW_CONFIG :=
  SIGNOFF_CONFIG := signoff/calambac_dict.toml
  VIEWS_DIR ?= views
  LAYOUT_PICTURE := doc/layout.png
else ifeq ($(CONFIG),compact)
  FLOW := $(BUILD)/compact/flow
  FLOW_CONFIG := flow/compact.tcl
  SIGNOFF_CONFIG := signoff/calambac_dict_compact.toml
  VIEWS_DIR ?= views/compact
  LAYOUT_PICTURE := doc/layout_compact.png
  # Stream input hold in the hand-off models (specification, section
  # Compact derivative)
  export MODEL_STREAM_HOLD_MIN := 5
else
  $(error CONFIG '$(CONFIG)' is neither base nor compact)
endif

# From the clock tree on, functional timing holds the scan controls as the
# functional modes do, and shift hold is repaired in scenes of its own.
# SCAN_CONTROLS=free leaves them free in one functional scene instead, as
# releases 1.0 to 1.7 laid out base C, for comparison.
ifeq ($(SCAN_CONTROLS),free)
  LAYOUT_SDC := constraints/flow.sdc
  LAYOUT_SHIFT_SDC :=
else
  LAYOUT_SDC := constraints/func_aged.sdc
  LAYOUT_SHIFT_SDC := constraints/shift_aged.sdc
endif
export FLOW_CONFIG LAYOUT_SDC LAYOUT_SHIFT_SDC
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports

export RTL := rtl/cdict_pkg.sv $(filter-out rtl/cdict_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_SDC := constraints/flow.sdc
export FLOW_OUT := $(FLOW)
export FLOW_NETLIST := $(BASE_FLOW)/1_synth.v
export GRADE_FILE := $(GRADE)

# The main sign-off mode, for the clock report and the hand-off views
MAIN_SDC := constraints/func_aged.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc)) $(GRADE)
BASE_SETTINGS := flow/settings.tcl $(FLOW_HOOK_SETTINGS)
SETTINGS := $(BASE_SETTINGS) $(FLOW_CONFIG)
LAYOUT_MODES := LAYOUT=$(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)

.PHONY: all synth floorplan scan grid global place clock global-route route route-eco final \
        layout-handoff layout-views handoff views base-handoff base-views compact-handoff compact-views \
        base-signoff compact-signoff config-signoff compact-ci reports picture ci ci-flow ci-check floorplan-check clock-report \
        estimate-error cell-groups census gating-bench gate-report \
        slot-drop model-budgets equivalence cases sim signoff own-checks spare-check spare-trial entries-wrap-bench sorter-bench clean-flow FORCE

all: reports

# A stage is redone when the content of its inputs changes, not their dates:
# each stage hangs on a stamp that holds the sums of its inputs and settings,
# and the stamp is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Long-life grade from the installed kit
$(GRADE): FORCE
	@mkdir -p $(@D)
	tclsh constraints/long_life_grade.tcl $@

# 1. Synthesis, with base C's settings: every configuration lays out this
# netlist
$(BASE_FLOW)/stamps/synth: FORCE | $(GRADE)
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(BASE_SETTINGS) $(CONSTRAINTS),RUN_LENGTH=$(RUN_LENGTH))

$(BASE_FLOW)/1_synth.v: $(BASE_FLOW)/stamps/synth
	@mkdir -p $(BASE_FLOW)/logs $(BASE_FLOW)/reports
	rm -rf $(BASE_FLOW)/stages
	FLOW_CONFIG= SYNTH_OUT=$(BASE_FLOW) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIRS="/opt/signoff $(dir $(GRADE))" \
	$(SYNTH_RUN) 2>&1 | tee $(BASE_FLOW)/logs/1_synth.log

synth: $(BASE_FLOW)/1_synth.v

# 2 to 5. Layout stages, each from the checkpoint of the one before
$(STAMPS)/floorplan: FORCE | $(BASE_FLOW)/1_synth.v
	$(call stamp,$(BASE_FLOW)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS),)
$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS) $(REPORTS)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(STAMPS)/scan: FORCE | $(FLOW)/2_floorplan.odb
	$(call stamp,$(FLOW)/2_floorplan.odb flow/scan_swap.tcl $(SETTINGS),)
$(FLOW)/3_scan.odb: $(STAMPS)/scan
	$(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(STAMPS)/grid: FORCE | $(FLOW)/3_scan.odb
	$(call stamp,$(FLOW)/3_scan.odb flow/power_grid.tcl $(SETTINGS),)
$(FLOW)/4_grid.odb: $(STAMPS)/grid
	$(PNR_RUN) flow/power_grid.tcl 2>&1 | tee $(LOGS)/4_grid.log

$(STAMPS)/global: FORCE | $(FLOW)/4_grid.odb
	$(call stamp,$(FLOW)/4_grid.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETTINGS) $(CONSTRAINTS),)
$(FLOW)/5_1_global.odb: $(STAMPS)/global
	$(PNR_RUN) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_1_global.log

$(STAMPS)/place: FORCE | $(FLOW)/5_1_global.odb
	$(call stamp,$(FLOW)/5_1_global.odb flow/place.tcl flow/size_drivers.tcl flow/buffer_trees.tcl $(SETTINGS) $(CONSTRAINTS),)
$(FLOW)/5_place.odb: $(STAMPS)/place
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

# 6. Clock tree, routing, ECO and the final views
kit_files = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
STREAM_LEFS = $(call kit_files,$$tech_lef $$cell_lefs $$macro_lefs)
STREAM_GDS = $(call kit_files,$$cell_gds)

$(STAMPS)/clock: FORCE | $(FLOW)/5_place.odb
	$(call stamp,$(FLOW)/5_place.odb flow/clock_tree.tcl flow/scan_stitch.tcl flow/size_drivers.tcl flow/macro_clock_lead.tcl flow/clock_sizes.tcl flow/gate_clones.tcl $(SETTINGS) $(CONSTRAINTS),$(LAYOUT_MODES))
$(FLOW)/6_1_clock.odb: $(STAMPS)/clock
	$(PNR_RUN) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/6_1_clock.log

$(STAMPS)/global_route: FORCE | $(FLOW)/6_1_clock.odb
	$(call stamp,$(FLOW)/6_1_clock.odb flow/global_route.tcl flow/size_drivers.tcl flow/macro_clock_lead.tcl flow/clock_sizes.tcl flow/gate_clones.tcl $(SETTINGS) $(CONSTRAINTS),$(LAYOUT_MODES))
$(FLOW)/6_2_global_route.odb: $(STAMPS)/global_route
	$(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(LOGS)/6_2_global_route.log

$(STAMPS)/route: FORCE | $(FLOW)/6_2_global_route.odb
	$(call stamp,$(FLOW)/6_2_global_route.odb flow/detail_route.tcl $(SETTINGS) $(CONSTRAINTS),$(LAYOUT_MODES))
$(FLOW)/6_3_route.odb: $(STAMPS)/route
	$(PNR_RUN) flow/detail_route.tcl 2>&1 | tee $(LOGS)/6_3_route.log

$(STAMPS)/eco: FORCE | $(FLOW)/6_3_route.odb
	$(call stamp,$(FLOW)/6_3_route.odb flow/eco.tcl $(SETTINGS) $(CONSTRAINTS),$(LAYOUT_MODES))
$(FLOW)/6_4_eco.odb: $(STAMPS)/eco
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/6_4_eco.log

$(STAMPS)/final: FORCE | $(FLOW)/6_4_eco.odb
	$(call stamp,$(FLOW)/6_4_eco.odb flow/final.tcl $(SETTINGS) $(CONSTRAINTS),$(LAYOUT_MODES))
$(FLOW)/6_final.def: $(STAMPS)/final
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(FLOW)/6_final.gds: $(FLOW)/6_final.def flow/stream.py
	$(STREAM_RUN) -rd def=$(FLOW)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -r flow/stream.py 2>&1 | tee $(LOGS)/6_stream.log

floorplan: $(FLOW)/2_floorplan.odb
scan: $(FLOW)/3_scan.odb
grid: $(FLOW)/4_grid.odb
global: $(FLOW)/5_1_global.odb
place: $(FLOW)/5_place.odb
clock: $(FLOW)/6_1_clock.odb
global-route: $(FLOW)/6_2_global_route.odb
route: $(FLOW)/6_3_route.odb
route-eco: $(FLOW)/6_4_eco.odb
final: $(FLOW)/6_final.def $(FLOW)/6_final.gds

# 6. Reports of the placed design
$(STAMPS)/reports: FORCE | $(FLOW)/5_place.odb
	$(call stamp,$(FLOW)/5_place.odb flow/report.tcl $(SETTINGS) $(CONSTRAINTS),)
$(REPORTS)/place_summary.txt: $(STAMPS)/reports
	$(PNR_RUN) flow/report.tcl 2>&1 | tee $(LOGS)/6_report.log

reports: $(REPORTS)/place_summary.txt

$(REPORTS)/place.png: $(STAMPS)/reports
	PICTURE_DEF=$(FLOW)/5_place.def PICTURE_PNG=$@ PICTURE_PIXELS=900 PICTURE_HIDDEN="M2 M3 M4 M5 M6 M7 M8 M9" \
	$(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# The README's picture of the final layout: cell density, the macros by
# buffer and bank, and the clock trunks on M6 and M7, without the grid
$(LAYOUT_PICTURE): $(FLOW)/6_final.def flow/picture.py
	python3 flow/picture.py $(FLOW)/6_final.def $@ 900 $(call kit_files,$$cell_lefs $$macro_lefs) 2>&1 | tee $(LOGS)/layout_picture.log

# The run record's picture, with the spare cells marked
runs/release_1_4_spares.png: $(FLOW)/6_final.def flow/picture.py
	PICTURE_MARK="$(SPARE_MARK)" python3 flow/picture.py $(FLOW)/6_final.def $@ 900 $(call kit_files,$$cell_lefs $$macro_lefs) \
	  2>&1 | tee $(LOGS)/spare_picture.log
SPARE_MARK := $(shell echo 'source flow/settings.tcl; puts $$spare_prefix*' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

picture: $(REPORTS)/place.png $(LAYOUT_PICTURE) $(if $(filter base,$(CONFIG)),runs/release_1_4_spares.png)

# CI: the flow through global placement, its checks, and the equivalence of
# that netlist with the RTL
ci-check: $(FLOW)/5_1_global.odb
	$(PNR_RUN) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check.log

floorplan-check: $(FLOW)/5_1_global.odb
	CHECK_DB=$(if $(wildcard $(FLOW)/5_place.odb),$(FLOW)/5_place.odb,$(FLOW)/5_1_global.odb) \
	$(PNR_RUN) checks/floorplan_check.tcl 2>&1 | tee $(LOGS)/floorplan_check.log

# Hand-off views of the final block: GDS, LEF abstract, netlist, SPEF per
# corner, the SDC of every mode with the grade file it sources, a timing
# model per functional mode and corner (one corner a session), the pin order
# and the clock wire report. The views are checked, and the list of files
# with their sizes closes the recipe.
HANDOFF := $(FLOW)/handoff
HANDOFF_SESSIONS := func_aged:slow func:slow shift_aged:slow shift:slow func_aged:fast func:fast

HANDOFF_CONSTRAINTS ?= constraints
export HANDOFF_CONSTRAINTS

layout-handoff: $(FLOW)/6_final.def $(FLOW)/6_final.gds clock-report
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for session in $(HANDOFF_SESSIONS); do \
	  HANDOFF_MODE=$${session%:*} HANDOFF_CORNER=$${session#*:} HANDOFF_OUT=$(HANDOFF) \
	  $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$${session/:/_}.log || exit 1; \
	done
	cp $(FLOW)/6_final.gds $(HANDOFF)/calambac_dict.gds
	cp $(GRADE) $(HANDOFF)/long_life.tcl
	cp $(REPORTS)/clock_report_slow.txt $(HANDOFF)/calambac_dict_clock_wire.txt
	$(MAKE) model-budgets
	python3 checks/abstract_check.py $(HANDOFF) 2>&1 | tee $(LOGS)/abstract_check.log
	cd $(HANDOFF) && find . -maxdepth 1 -type f ! -name 'calambac_dict_files.txt*' -printf '%f %s\n' | sort > calambac_dict_files.txt.new
	mv $(HANDOFF)/calambac_dict_files.txt.new $(HANDOFF)/calambac_dict_files.txt
	cat $(HANDOFF)/calambac_dict_files.txt

# Port budgets of the hand-off timing models against the flat block
model-budgets:
	python3 checks/model_budgets.py $(HANDOFF) $(REPORTS) 2>&1 | tee $(LOGS)/model_budgets.log

# The committed text views, refreshed from the hand-off
VIEWS := calambac_dict.lef calambac_dict_pins.txt calambac_dict_clock_wire.txt \
         calambac_dict_func_ss.lib calambac_dict_func_ff.lib \
         calambac_dict_func_aged_ss.lib calambac_dict_func_aged_ff.lib

VIEWS_DIR ?= views

layout-views: layout-handoff
	mkdir -p $(VIEWS_DIR)
	for view in $(VIEWS); do cp $(HANDOFF)/$$view $(VIEWS_DIR)/$$view; done

# Views of both configurations, base C's in views/ and the compact
# derivative's in views/compact/; those of an ECO are eco-handoff and
# eco-views in eco/eco.mk
handoff: base-handoff compact-handoff
views: base-views compact-views
base-handoff compact-handoff:
	$(MAKE) CONFIG=$(@:-handoff=) layout-handoff
base-views compact-views:
	$(MAKE) CONFIG=$(@:-views=) layout-views

# Clock targets at both corners, clock wire by layer and the placed size,
# on the final layout
# Register gates in the functional modes: enable slack and insertion behind
# each gate. In the shift modes scan_en holds every gate open, so there is no
# enable to time.
gate-report: $(FLOW)/6_final.def
	for mode in func_aged func; do for corner in slow fast; do \
	  CHECK_DB=$(FLOW)/6_final.odb CHECK_SPEF=$(FLOW)/6_final.spef CHECK_SDC=$(HANDOFF_CONSTRAINTS)/$$mode.sdc \
	  CHECK_CORNER=$$corner CHECK_OUT=$(REPORTS) \
	  $(PNR_RUN) checks/gate_report.tcl 2>&1 | tee $(LOGS)/gate_report_$${mode}_$$corner.log | tail -2 || exit 1; \
	done; done

clock-report: $(FLOW)/6_final.def
	status=0; for corner in slow fast; do \
	  CHECK_DB=$(FLOW)/6_final.odb CHECK_SPEF=$(FLOW)/6_final.spef CHECK_SDC=$(MAIN_SDC) \
	  CHECK_CORNER=$$corner CHECK_OUT=$(REPORTS) \
	  $(PNR_RUN) checks/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$$corner.log || status=1; \
	done; exit $$status

# Estimate-to-routed error of transitions on the final layout: the placement
# estimate of the final database and the global-route estimate of its
# global-route checkpoint, each against the extracted wires
ESTIMATE_TABLES := $(REPORTS)/estimate_error
estimate-error: $(FLOW)/6_final.def
	mkdir -p $(ESTIMATE_TABLES)
	ESTIMATE_DB=$(FLOW)/6_final.odb ESTIMATE_FROM=placement ESTIMATE_OUT=$(ESTIMATE_TABLES)/placement.tsv \
	  $(PNR_RUN) flow/estimate_error.tcl 2>&1 | tee $(LOGS)/estimate_error_placement.log
	ESTIMATE_DB=$(FLOW)/6_2_global_route.odb ESTIMATE_FROM=global_routing ESTIMATE_OUT=$(ESTIMATE_TABLES)/global_route.tsv \
	  $(PNR_RUN) flow/estimate_error.tcl 2>&1 | tee $(LOGS)/estimate_error_global_route.log
	ESTIMATE_DB=$(FLOW)/6_final.odb ESTIMATE_FROM=$(FLOW)/6_final.spef ESTIMATE_OUT=$(ESTIMATE_TABLES)/routed.tsv \
	  $(PNR_RUN) flow/estimate_error.tcl 2>&1 | tee $(LOGS)/estimate_error_routed.log
	python3 flow/estimate_error.py $(ESTIMATE_TABLES)/placement.tsv $(ESTIMATE_TABLES)/routed.tsv
	python3 flow/estimate_error.py $(ESTIMATE_TABLES)/global_route.tsv $(ESTIMATE_TABLES)/routed.tsv

# Cells, area and power by group, from the sign-off power check's instance table
cell-groups: $(FLOW)/6_final.def
	python3 flow/cell_groups.py $(BUILD)/signoff/calambac_dict/power/instances.tsv $(FLOW)/6_final.def \
	  $(call kit_files,$$cell_lefs $$macro_lefs)

# Register census: flops by unit and enable class, each enable's duty on the
# workload and, given the instance power and register record of a sign-off
# run (CENSUS_POWER, CENSUS_RECORD), an estimate of what gating would save
CENSUS := $(BUILD)/census
census: | $(GRADE)
	mkdir -p $(CENSUS)
	CENSUS_OUT=$(CENSUS) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIRS="/opt/signoff $(dir $(GRADE))" $(CENSUS_RUN) 2>&1 | tee $(CENSUS)/synthesis.log
	python3 flow/register_census.py $(CENSUS) \
	  $(if $(CENSUS_POWER),--power $(CENSUS_POWER) --record $(CENSUS_RECORD)) > $(CENSUS)/census.txt
	head -20 $(CENSUS)/census.txt

equivalence: $(FLOW)/5_1_global.odb
	$(EQUIVALENCE_RUN) $(FLOW)/5_1_global.v $(BASE_FLOW)/stages $(FLOW)/equivalence 2>&1 | tee $(LOGS)/equivalence.log

ci-flow: $(FLOW)/5_1_global.odb
	$(MAKE) ci-check
	CHECK_DB=$(FLOW)/5_1_global.odb $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | tee $(LOGS)/floorplan_check.log
	$(MAKE) equivalence

# Everything that CI runs on a landing
ci:
	python3 model/check_model.py
	$(MAKE) sim
	$(SIGNOFF) run signoff/calambac_dict.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci
	$(MAKE) ci-flow
	$(SIGNOFF) run signoff/calambac_dict.toml --early $(FLOW)/5_1_global.def
	$(MAKE) scan-check xcheck random-start entries-wrap-bench sorter-bench
	$(MAKE) spare-check SPARE_DEF=$(FLOW)/5_1_global.def SPARE_REFERENCE=
	$(MAKE) CONFIG=compact compact-ci

# The compact derivative in CI: its flow through global placement, the
# constraint and floorplan checks there, and sign-off's early check
compact-ci: $(FLOW)/5_1_global.odb
	$(MAKE) ci-check
	CHECK_DB=$(FLOW)/5_1_global.odb $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | tee $(LOGS)/floorplan_check.log
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW)/5_1_global.def

# Test vectors and the testbench
cases:
	python3 model/gen_cases.py
	python3 model/check_model.py

sim:
	checks/sim_bench.sh

# Clock gate bench: each register gate pulses in exactly the cycles of its enable
GATING_BENCH := $(BUILD)/bench/gating
GATING_FILES := $(RTL) $(sort $(wildcard tb/models/*)) tb/cdict_tb_pkg.sv tb/cdict_tb_stream_source.sv \
  tb/cdict_tb_stream_sink.sv tb/cdict_tb_scoreboard.sv tb/cdict_tb_apb_master.sv tests/gating/cdict_gating_tb.sv
gating-bench:
	mkdir -p $(GATING_BENCH)
	$(BENCH_BUILD_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module cdict_gating_tb $(GATING_FILES) \
	  --Mdir $(GATING_BENCH)/obj -o simv > $(GATING_BENCH)/build.log 2>&1
	for seed in 1 2; do \
	  $(GATING_BENCH)/obj/simv +seed=$$seed +period_ns=0.833 > $(GATING_BENCH)/seed$$seed.log 2>&1 \
	    || { grep -m5 "BENCH FAIL" $(GATING_BENCH)/seed$$seed.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(GATING_BENCH)/seed$$seed.log || exit 1; \
	  ! grep -q "BENCH FAIL" $(GATING_BENCH)/seed$$seed.log || exit 1; \
	  echo "gating bench: seed $$seed BENCH PASS"; \
	done

# Sign-off of the final layout, then the project's own checks.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: base-signoff compact-signoff

# Each configuration: its layout and views, sign-off, then the own checks.
base-signoff compact-signoff:
	$(MAKE) CONFIG=$(@:-signoff=) config-signoff

config-signoff: final layout-handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

# The layout checks of the configuration, and, with base C, the benches of
# the RTL that both configurations share
own-checks: $(FLOW)/6_final.def
	CHECK_DB=$(FLOW)/6_final.odb CHECK_LEGAL=1 $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | tee $(LOGS)/floorplan_check.log
	tclsh checks/slvt_share.tcl $(FLOW)/6_final.def
	tclsh checks/derate_report.tcl $(FLOW)/6_final.v
	$(MAKE) clock-report gate-report scan-check xcheck $(if $(filter base,$(CONFIG)),random-start entries-wrap-bench sorter-bench)
	$(MAKE) spare-check SPARE_DEF=$(FLOW)/5_place.def
	$(MAKE) spare-check

# Spare cells against their plan: every cluster and type, fixed, tied and
# open, every register near a spare of each type, and each spare where
# global placement made it
SPARE_DEF ?= $(FLOW)/6_final.def
SPARE_REFERENCE ?= $(FLOW)/5_1_global.def
SPARE_LEFS = $(call kit_files,$$cell_lefs $$macro_lefs)
spare-check:
	@mkdir -p $(REPORTS) $(LOGS)
	tclsh checks/spare_plan.tcl > $(REPORTS)/spare_plan.txt
	python3 checks/spare_check.py $(SPARE_DEF) $(REPORTS)/spare_plan.txt $(SPARE_LEFS) \
	  $(if $(SPARE_REFERENCE),--reference $(SPARE_REFERENCE)) $(if $(SPARE_USED),--used $(SPARE_USED)) --report $(REPORTS)/spare_check_$(basename $(notdir $(SPARE_DEF))).txt 2>&1 | tee $(LOGS)/spare_check.log

# The spares of the global placement made again from the settings as they
# stand, then checked: the check's fault run
spare-trial: $(FLOW)/5_1_global.odb
	@mkdir -p $(LOGS)
	$(PNR_RUN) checks/spare_trial.tcl 2>&1 | tee $(LOGS)/spare_trial.log
	$(MAKE) spare-check SPARE_DEF=$(FLOW)/spare_trial.def SPARE_REFERENCE=

# ENTRIES past 2^32 - 1, from a sum that the bench presets inside the design
WRAP_BENCH := $(BUILD)/bench/entries_wrap
WRAP_FILES = $(RTL) $(sort $(wildcard tb/models/*)) tb/cdict_tb_pkg.sv tb/cdict_tb_stream_source.sv \
  tb/cdict_tb_stream_sink.sv tb/cdict_tb_scoreboard.sv tb/cdict_tb_apb_master.sv tests/entries/cdict_entries_wrap_tb.sv
entries-wrap-bench:
	mkdir -p $(WRAP_BENCH)
	$(BENCH_BUILD_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module cdict_entries_wrap_tb $(WRAP_FILES) \
	  --Mdir $(WRAP_BENCH)/obj -o simv > $(WRAP_BENCH)/build.log 2>&1
	@status=0; $(WRAP_BENCH)/obj/simv +period_ns=0.833 > $(WRAP_BENCH)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(WRAP_BENCH)/run.log || grep -q "BENCH FAIL" $(WRAP_BENCH)/run.log; then \
	  grep -m5 "BENCH FAIL" $(WRAP_BENCH)/run.log || tail -3 $(WRAP_BENCH)/run.log; \
	  echo "entries wrap bench: FAIL, exit $$status ($(WRAP_BENCH)/run.log)"; exit 1; \
	fi; echo "entries wrap bench: PASS"

# The sorting network alone, against a reference sort. The merger absorbs
# some wrong exchanges of the sorter, so the block's bench cannot see them.
SORTER_BENCH := $(BUILD)/bench/sorter
SORTER_FILES := rtl/cdict_pkg.sv rtl/cdict_slice_compare.sv rtl/cdict_key_compare.sv rtl/cdict_compare_exchange.sv \
  rtl/cdict_bitonic_sorter.sv tests/sorter/cdict_sorter_tb.sv
sorter-bench:
	mkdir -p $(SORTER_BENCH)
	$(BENCH_BUILD_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module cdict_sorter_tb $(SORTER_FILES) \
	  --Mdir $(SORTER_BENCH)/obj -o simv > $(SORTER_BENCH)/build.log 2>&1
	@for seed in 1 2; do \
	  log=$(SORTER_BENCH)/seed$$seed.log; \
	  status=0; $(SORTER_BENCH)/obj/simv +seed=$$seed +period_ns=0.833 > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep "^BENCH" $$log | tail -1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    grep -m5 "BENCH FAIL" $$log || tail -3 $$log; \
	    echo "sorter bench: seed $$seed FAIL, exit $$status ($$log)"; exit 1; \
	  fi; echo "sorter bench: seed $$seed BENCH PASS"; \
	done

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Scan shift through every chain, and the four-state reset check
.PHONY: scan-check xcheck
scan-check: $(FLOW)/5_1_global.odb
	checks/scan_shift.sh 2>&1 | tee $(LOGS)/scan_shift.log

xcheck: $(FLOW)/5_1_global.odb
	checks/reset_xcheck.sh 2>&1 | tee $(LOGS)/reset_xcheck.log

# Testbench runs from a random start of every flop and SRAM word
.PHONY: random-start
random-start:
	checks/random_start.sh
include eco/eco.mk

# Static drop of the derivative in each slot of the controller's row. The
# slots stand 163 um apart, which is no multiple of the 50 um bump pitch, so
# each slot sees the bump array at another offset; sign-off's configuration
# holds the first slot's. Each further slot gets a copy of that configuration
# with its own feed points, and sign-off's drop check alone runs on it.
SLOT_PITCH := 163.0
SLOT_DROP := $(FLOW)/slot_drop
slot-drop: $(FLOW)/6_final.def
	@mkdir -p $(SLOT_DROP)
	for slot in 1 2 3; do \
	  shift=$$(python3 -c "print($$slot * $(SLOT_PITCH))"); \
	  BUMP_SHIFT_X=$$shift $(PNR_RUN) flow/power_sources.tcl 2>&1 | grep '^sources\.' > $(SLOT_DROP)/sources_$$slot.txt; \
	  [ $$(wc -l < $(SLOT_DROP)/sources_$$slot.txt) -eq 2 ] || { echo "slot drop: no feed points for slot $$slot"; exit 1; }; \
	  mkdir -p $(SLOT_DROP)/slot$$slot/signoff; \
	  python3 flow/slot_config.py $(SIGNOFF_CONFIG) $(SLOT_DROP)/sources_$$slot.txt > $(SLOT_DROP)/slot$$slot/signoff/$(notdir $(SIGNOFF_CONFIG)); \
	  $(SIGNOFF) run $(SLOT_DROP)/slot$$slot/signoff/$(notdir $(SIGNOFF_CONFIG)) --only ir --out $(BUILD)/signoff/slot_drop_$$slot \
	    2>&1 | tee $(LOGS)/slot_drop_$$slot.log || exit 1; \
	done
