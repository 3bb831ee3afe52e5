# ECO 1 on the routed database of release 1.2: the patched copy of the
# project, its synthesis, the ECO stages and their checks

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_STAMPS := $(ECO)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FLOW_SDC := eco/constraints/flow.sdc
ECO_CONSTRAINTS := $(sort $(wildcard eco/constraints/*.sdc))
ECO_COPIED := Makefile design.json checks constraints doc flow model rtl tb tests tools eco

.PHONY: eco-source eco-synth eco-estimate eco eco-except eco-wrap-bench eco-signoff eco-checks eco-ci eco-picture

# Patched copy: the project's files with the ECO's patches applied, made
# again when the content of either changes
$(ECO_STAMPS)/source: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' | sort),)

$(ECO_SRC)/.patched: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/.patched

ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# Synthesis of the patched copy, with the settings of the frozen design
$(ECO_STAMPS)/synth: FORCE | $(ECO_SRC)/.patched $(GRADE)
	$(call stamp,$(ECO_RTL) $(ECO_SYNTH_SCRIPT) $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS) eco/eco.mk,RUN_LENGTH=$(RUN_LENGTH))

$(ECO)/synth/1_synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO)/synth
	rm -rf $(ECO)/synth/stages
	SYNTH_OUT=$(ECO)/synth SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(ECO_FLOW_SDC) \
	SYNTH_SDC_DIRS="/opt/signoff $(dir $(GRADE)) constraints" \
	$(ECO_SYNTH_RUN) 2>&1 | tee $(ECO)/synth/synthesis.log

eco-synth: $(ECO)/synth/1_synth.v

# 1. Functional patch: the changed registers' cones from the patched
# synthesis, as edits of the routed database of release 1.2
ECO_BASE := $(FLOW)/6_final.odb
ECO_LEFS = $(call kit_files,$$cell_lefs $$macro_lefs)
ECO_LAYOUT_ENV = FLOW_OUT=$(ECO_FLOW) ECO_OUT=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) \
  LAYOUT_SDC=eco/constraints/flow.sdc FLOW_SDC=eco/constraints/flow.sdc

$(ECO_STAMPS)/edits: FORCE | $(ECO)/synth/1_synth.v $(FLOW)/6_final.def
	$(call stamp,$(ECO)/synth/1_synth.v $(FLOW)/1_synth.v $(FLOW)/6_final.v eco/functional_patch.py eco/changed_registers.txt,)

$(ECO_FLOW)/edits.tcl: $(ECO_STAMPS)/edits
	@mkdir -p $(ECO_FLOW)/logs
	python3 eco/functional_patch.py --new $(ECO)/synth/1_synth.v --old $(FLOW)/1_synth.v \
	  --target $(FLOW)/6_final.v --changed eco/changed_registers.txt --lef $(ECO_LEFS) \
	  --report $(ECO_FLOW)/functional_patch.txt --tcl $@ 2>&1 | tee $(ECO_FLOW)/logs/e0_edits.log

# The estimate of the specification: the same patch on the frozen synthesis
eco-estimate: $(ECO)/synth/1_synth.v
	@mkdir -p $(ECO)
	python3 eco/functional_patch.py --new $(ECO)/synth/1_synth.v --old $(FLOW)/1_synth.v \
	  --target $(FLOW)/1_synth.v --changed eco/changed_registers.txt --lef $(ECO_LEFS) \
	  --report $(ECO)/estimate.txt
	head -16 $(ECO)/estimate.txt

$(ECO_STAMPS)/patch: FORCE | $(ECO_FLOW)/edits.tcl
	$(call stamp,$(ECO_BASE) $(ECO_FLOW)/edits.tcl eco/patch.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),)
$(ECO_FLOW)/e1_patch.odb: $(ECO_STAMPS)/patch
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/patch.tcl 2>&1 | tee $(ECO_FLOW)/logs/e1_patch.log

# 2. Placement of the new cells in free sites, every start cell locked, and
# repair of the new paths
$(ECO_STAMPS)/place: FORCE | $(ECO_FLOW)/e1_patch.odb
	$(call stamp,$(ECO_FLOW)/e1_patch.odb eco/place.tcl eco/common.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),)
$(ECO_FLOW)/e2_place.odb: $(ECO_STAMPS)/place
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/place.tcl 2>&1 | tee $(ECO_FLOW)/logs/e2_place.log

# 3. Incremental routing of the nets whose pins changed or moved
$(ECO_STAMPS)/route: FORCE | $(ECO_FLOW)/e2_place.odb
	$(call stamp,$(ECO_FLOW)/e2_place.odb eco/route.tcl eco/common.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),)
$(ECO_FLOW)/e3_route.odb: $(ECO_STAMPS)/route
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/route.tcl 2>&1 | tee $(ECO_FLOW)/logs/e3_route.log

# 4. Repair of the new paths on extracted wires
$(ECO_STAMPS)/repair: FORCE | $(ECO_FLOW)/e3_route.odb
	$(call stamp,$(ECO_FLOW)/e3_route.odb eco/repair.tcl eco/common.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),)
$(ECO_FLOW)/e4_repair.odb: $(ECO_STAMPS)/repair
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/repair.tcl 2>&1 | tee $(ECO_FLOW)/logs/e4_repair.log

# 5. Final database, netlist, parasitics and GDS of the ECO
$(ECO_STAMPS)/final: FORCE | $(ECO_FLOW)/e4_repair.odb
	$(call stamp,$(ECO_FLOW)/e4_repair.odb eco/final.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),)
$(ECO_FLOW)/6_final.def: $(ECO_STAMPS)/final
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/final.tcl 2>&1 | tee $(ECO_FLOW)/logs/e5_final.log

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def flow/stream.py
	$(STREAM_RUN) -rd def=$(ECO_FLOW)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -r flow/stream.py 2>&1 | tee $(ECO_FLOW)/logs/e6_stream.log

eco: $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.gds

# Hand-off views of release 1.3, from the ECO's database; the views of the
# frozen design are frozen-handoff and frozen-views
ECO_SUBMAKE = $(MAKE) FLOW=$(ECO_FLOW) HANDOFF_CONSTRAINTS=eco/constraints MAIN_SDC=eco/constraints/func_aged.sdc \
  LAYOUT_SDC=eco/constraints/flow.sdc -o $(ECO_FLOW)/6_final.def -o $(ECO_FLOW)/6_final.gds

handoff: eco
	$(ECO_SUBMAKE) layout-handoff

views: eco
	$(ECO_SUBMAKE) VIEWS_DIR=views layout-views

# The except table of the frozen compare, from the functional patch's report
eco-except: eco
	python3 eco/frozen_except.py $(ECO_FLOW)/functional_patch.txt signoff/calambac_dict_eco1.except.toml

# ENTRIES past 2^32 - 1, from a sum that the bench sets: the patched RTL only
ECO_WRAP_BENCH := $(ECO)/bench/entries_wrap
ECO_WRAP_FILES = $(ECO_RTL) $(sort $(wildcard tb/models/*)) $(addprefix $(ECO_SRC)/,tb/cdict_tb_pkg.sv \
  tb/cdict_tb_stream_source.sv tb/cdict_tb_stream_sink.sv tb/cdict_tb_scoreboard.sv tb/cdict_tb_apb_master.sv \
  tests/entries/cdict_entries_wrap_tb.sv)
eco-wrap-bench: $(ECO_SRC)/.patched
	mkdir -p $(ECO_WRAP_BENCH)
	$(BENCH_BUILD_RUN) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module cdict_entries_wrap_tb $(ECO_WRAP_FILES) \
	  --Mdir $(ECO_WRAP_BENCH)/obj -o simv > $(ECO_WRAP_BENCH)/build.log 2>&1
	@status=0; $(ECO_WRAP_BENCH)/obj/simv +period_ns=0.943 > $(ECO_WRAP_BENCH)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(ECO_WRAP_BENCH)/run.log || grep -q "BENCH FAIL" $(ECO_WRAP_BENCH)/run.log; then \
	  grep -m5 "BENCH FAIL" $(ECO_WRAP_BENCH)/run.log || tail -3 $(ECO_WRAP_BENCH)/run.log; \
	  echo "entries wrap bench: FAIL, exit $$status ($(ECO_WRAP_BENCH)/run.log)"; exit 1; \
	fi; echo "entries wrap bench: PASS"

# The project's own checks on the ECO's layout and on the patched copy
eco-checks: eco
	CHECK_DB=$(ECO_FLOW)/6_final.odb CHECK_LEGAL=1 $(PNR_RUN) checks/floorplan_check.tcl 2>&1 | tee $(ECO_FLOW)/logs/floorplan_check.log
	tclsh checks/slvt_share.tcl $(ECO_FLOW)/6_final.def
	tclsh checks/derate_report.tcl $(ECO_FLOW)/6_final.v
	$(ECO_SUBMAKE) clock-report gate-report
	checks/scan_shift.sh $(ECO_FLOW)/6_final.v 2>&1 | tee $(ECO_FLOW)/logs/scan_shift.log
	checks/reset_xcheck.sh --rtl-dir $(ECO_SRC)/rtl $(ECO_FLOW)/6_final.v 2>&1 | tee $(ECO_FLOW)/logs/reset_xcheck.log
	cd $(ECO_SRC) && checks/random_start.sh 2>&1 | tee ../flow/logs/random_start.log
	$(MAKE) eco-wrap-bench

eco-signoff: handoff
	$(SIGNOFF) run signoff/calambac_dict_eco1.toml $(SIGNOFF_ARGS)
	$(MAKE) eco-checks

# CI: the patch applies, and the ECO configuration's lock, design and bench pass
eco-ci: eco-source
	$(SIGNOFF) run signoff/calambac_dict_eco1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_eco1
	$(MAKE) eco-wrap-bench

# Layout pictures of release 1.3: the README's, and one with the ECO's cells marked
ECO_MARK := eco1_* u_status_cdc.entries_q* u_status_cdc.status_entries* u_status_cdc.u_entries_gate* u_apb_regs.entries_q*
eco-picture: $(ECO_FLOW)/6_final.def flow/picture.py
	python3 flow/picture.py $(ECO_FLOW)/6_final.def doc/layout.png 900 $(ECO_LEFS) 2>&1 | tee $(ECO_FLOW)/logs/layout_picture.log
	PICTURE_MARK="$(ECO_MARK)" python3 flow/picture.py $(ECO_FLOW)/6_final.def runs/release_1_3_eco_cells.png 900 $(ECO_LEFS) \
	  2>&1 | tee -a $(ECO_FLOW)/logs/layout_picture.log
