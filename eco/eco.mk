# Functional ECO on the routed database of the mainline: the patched copy of
# the project, its synthesis, the ECO stages and their checks

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_STAMPS := $(ECO)/stamps
ECO_COPIED := Makefile design.json checks constraints doc flow model rtl tb tests tools eco

ECO_TARGETS := eco-handoff eco-views eco-source eco-synth eco-estimate eco-binding eco eco-except eco-checks eco-layers eco-signoff eco-picture
.PHONY: $(ECO_TARGETS)

# The change folder and the name that prefixes its new cells. The mainline
# carries no open change, so both must be given.
ECO_CHANGE ?=
ECO_NAME ?=

ifneq ($(filter $(ECO_TARGETS) $(ECO)/%,$(MAKECMDGOALS)),)
  ifeq ($(strip $(ECO_CHANGE)),)
    $(error eco: no change given. Set ECO_CHANGE to the change folder and ECO_NAME to the prefix of its cells)
  endif
  ifeq ($(wildcard $(ECO_CHANGE)/rtl.patch),)
    $(error eco: $(ECO_CHANGE) holds no rtl.patch)
  endif
  ifeq ($(shell echo '$(ECO_NAME)' | grep -Ex '[a-z][a-z0-9_]*'),)
    $(error eco: ECO_NAME '$(ECO_NAME)' must be set to a lower-case word, the prefix of the new cells (eco2, for example))
  endif
endif

ECO_PATCHES = $(ECO_CHANGE)/rtl.patch $(wildcard $(ECO_CHANGE)/model.patch $(ECO_CHANGE)/testbench.patch)
ECO_CHANGED = $(wildcard $(ECO_CHANGE)/changed_registers.txt)
ECO_CHANGE_SDC = $(sort $(wildcard $(ECO_CHANGE)/constraints/*.sdc))

# Patched copy: the project's files with the change's patches applied, made
# again when the content of either changes
$(ECO_STAMPS)/source: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) $(ECO_CHANGE) -type f ! -path '*/__pycache__/*' | sort),)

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

# The copy's RTL is listed after patching, so that a change can add a file
ECO_RTL = $(ECO_SRC)/rtl/cdict_pkg.sv $(filter-out %/cdict_pkg.sv,$(shell ls $(ECO_SRC)/rtl/*.sv 2>/dev/null))

# Constraints of every mode: the mainline's, then the change's own lines
ECO_MODES := flow func func_aged shift shift_aged
ECO_SDC := $(foreach mode,$(ECO_MODES),$(ECO)/constraints/$(mode).sdc)
ECO_CONSTRAINTS = $(ECO_SDC) $(ECO_CHANGE_SDC)

$(ECO)/constraints/%.sdc: FORCE
	@mkdir -p $(@D)
	@{ echo "# Mode $*: the mainline constraints and those of $(ECO_NAME)"; echo; \
	  echo "source constraints/$*.sdc"; \
	  $(foreach file,$(ECO_CHANGE_SDC),echo "source $(file)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched copy, with the settings of the mainline
$(ECO_STAMPS)/synth: FORCE | $(ECO_SRC)/.patched $(ECO_SDC) $(GRADE)
	$(call stamp,$(ECO_RTL) $(ECO_SYNTH_SCRIPT) $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS) eco/eco.mk,RUN_LENGTH=$(RUN_LENGTH))

$(ECO)/synth/1_synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO)/synth
	rm -rf $(ECO)/synth/stages
	SYNTH_OUT=$(ECO)/synth SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(ECO)/constraints/flow.sdc \
	SYNTH_SDC_DIRS="/opt/signoff $(dir $(GRADE)) constraints $(ECO)/constraints $(if $(ECO_CHANGE_SDC),$(abspath $(ECO_CHANGE)/constraints))" \
	$(ECO_SYNTH_RUN) 2>&1 | tee $(ECO)/synth/synthesis.log

eco-synth: $(ECO)/synth/1_synth.v

# A change folder with a spare patch is made in metal only: the change is
# bound onto the spares of the routed base, and only its nets are routed
ECO_METAL = $(wildcard $(ECO_CHANGE)/spare_patch.txt)
ECO_BASE := $(FLOW)/6_final.odb
ECO_LEFS = $(call kit_files,$$cell_lefs $$macro_lefs)
ECO_LAYOUT_ENV = FLOW_OUT=$(ECO_FLOW) ECO_OUT=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) ECO_NAME=$(ECO_NAME) \
  LAYOUT_SDC=$(ECO)/constraints/flow.sdc FLOW_SDC=$(ECO)/constraints/flow.sdc

ifneq ($(ECO_METAL),)

# 0. Binding of each new gate and flop to the nearest free spare of its
# type; the table is committed with the change and must come out the same
ECO_BINDING = $(ECO_CHANGE)/binding.tsv
ECO_BIND = python3 eco/spare_bind.py $(ECO_METAL) $(FLOW)/6_final.def $(ECO_LEFS) --prefix $(ECO_NAME)

$(ECO_STAMPS)/bind: FORCE | $(FLOW)/6_final.def
	$(call stamp,$(FLOW)/6_final.def $(ECO_METAL) eco/spare_bind.py,ECO_NAME=$(ECO_NAME))

$(ECO_FLOW)/edits.txt: $(ECO_STAMPS)/bind
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_BIND) --table $(ECO_FLOW)/binding.tsv --edits $@ 2>&1 | tee $(ECO_FLOW)/logs/m0_bind.log
	@cmp -s $(ECO_FLOW)/binding.tsv $(ECO_BINDING) || { \
	  echo "eco bind: the binding differs from $(ECO_BINDING); make eco-binding writes it"; exit 1; }
	@for spare in $$(grep -oh 'spare_[a-z0-9]*_[a-z0-9]*' /dev/null $(ECO_CHANGE_SDC)); do \
	  grep -q "	$$spare	" $(ECO_BINDING) || { echo "eco bind: $$spare of the change's constraints is not bound"; exit 1; }; \
	done

eco-binding: $(ECO_STAMPS)/bind
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_BIND) --table $(ECO_FLOW)/binding.tsv --edits $(ECO_FLOW)/edits.txt 2>&1 | tee $(ECO_FLOW)/logs/m0_bind.log
	cp $(ECO_FLOW)/binding.tsv $(ECO_BINDING)

eco-estimate: eco-binding

# 1. The bound spares joined to the logic, their tie-offs cut
$(ECO_STAMPS)/connect: FORCE | $(ECO_FLOW)/edits.txt
	$(call stamp,$(ECO_BASE) $(ECO_FLOW)/edits.txt eco/metal_connect.tcl $(SETTINGS),)
$(ECO_FLOW)/m1_connect.def: $(ECO_STAMPS)/connect
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/metal_connect.tcl 2>&1 | tee $(ECO_FLOW)/logs/m1_connect.log

# 2. The changed nets routed on M2 to M7 around the held wires, their wires
# written out as encoder commands
$(ECO_STAMPS)/route: FORCE | $(ECO_FLOW)/m1_connect.def
	$(call stamp,$(ECO_FLOW)/m1_connect.def eco/metal_route.tcl eco/metal_wires.py $(SETTINGS),)
$(ECO_FLOW)/m2_wires.tcl: $(ECO_STAMPS)/route
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/metal_route.tcl 2>&1 | tee $(ECO_FLOW)/logs/m2_route.log
	python3 eco/metal_wires.py $(ECO_FLOW)/m2_scratch.def $(ECO_FLOW)/changed_nets.txt $@ \
	  2>&1 | tee -a $(ECO_FLOW)/logs/m2_route.log

# 3. Database, netlist, parasitics and the timing of the new paths, and the
# DEF compared with the base's and the scratch session's
$(ECO_STAMPS)/final: FORCE | $(ECO_FLOW)/m2_wires.tcl $(ECO_SDC)
	$(call stamp,$(ECO_FLOW)/m1_connect.odb $(ECO_FLOW)/m2_wires.tcl eco/metal_final.tcl eco/metal_compare.py \
	  $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),)
$(ECO_FLOW)/6_final.def: $(ECO_STAMPS)/final
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/metal_final.tcl 2>&1 | tee $(ECO_FLOW)/logs/m3_final.log
	python3 eco/metal_compare.py $(FLOW)/6_final.def $(ECO_FLOW)/m2_scratch.def $@ $(ECO_FLOW)/changed_nets.txt \
	  2>&1 | tee -a $(ECO_FLOW)/logs/m3_final.log

else

# 1. Functional patch: the changed registers' cones from the patched
# synthesis, as edits of the mainline's routed database
ECO_PATCH_ARGS = --new $(ECO)/synth/1_synth.v --old $(FLOW)/1_synth.v --prefix $(ECO_NAME) \
  $(if $(ECO_CHANGED),--changed $(ECO_CHANGED)) --lef $(ECO_LEFS)

$(ECO_STAMPS)/edits: FORCE | $(ECO)/synth/1_synth.v $(FLOW)/6_final.def
	$(call stamp,$(ECO)/synth/1_synth.v $(FLOW)/1_synth.v $(FLOW)/6_final.v eco/functional_patch.py $(ECO_CHANGED),ECO_NAME=$(ECO_NAME))

$(ECO_FLOW)/edits.tcl: $(ECO_STAMPS)/edits
	@mkdir -p $(ECO_FLOW)/logs
	python3 eco/functional_patch.py $(ECO_PATCH_ARGS) --target $(FLOW)/6_final.v \
	  --report $(ECO_FLOW)/functional_patch.txt --tcl $@ 2>&1 | tee $(ECO_FLOW)/logs/e0_edits.log

# The estimate: the same patch on the mainline's synthesis, before any layout
eco-estimate: $(ECO)/synth/1_synth.v
	python3 eco/functional_patch.py $(ECO_PATCH_ARGS) --target $(FLOW)/1_synth.v --report $(ECO)/estimate.txt
	head -16 $(ECO)/estimate.txt

$(ECO_STAMPS)/patch: FORCE | $(ECO_FLOW)/edits.tcl $(ECO_SDC)
	$(call stamp,$(ECO_BASE) $(ECO_FLOW)/edits.tcl eco/patch.tcl eco/common.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),ECO_NAME=$(ECO_NAME))
$(ECO_FLOW)/e1_patch.odb: $(ECO_STAMPS)/patch
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/patch.tcl 2>&1 | tee $(ECO_FLOW)/logs/e1_patch.log

# 2. Placement of the new cells in free sites, every start cell locked
$(ECO_STAMPS)/place: FORCE | $(ECO_FLOW)/e1_patch.odb
	$(call stamp,$(ECO_FLOW)/e1_patch.odb eco/place.tcl eco/common.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),ECO_NAME=$(ECO_NAME))
$(ECO_FLOW)/e2_place.odb: $(ECO_STAMPS)/place
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/place.tcl 2>&1 | tee $(ECO_FLOW)/logs/e2_place.log

# 3. Incremental routing of the nets whose pins changed or moved
$(ECO_STAMPS)/route: FORCE | $(ECO_FLOW)/e2_place.odb
	$(call stamp,$(ECO_FLOW)/e2_place.odb eco/route.tcl eco/common.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),ECO_NAME=$(ECO_NAME))
$(ECO_FLOW)/e3_route.odb: $(ECO_STAMPS)/route
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/route.tcl 2>&1 | tee $(ECO_FLOW)/logs/e3_route.log

# 4. Repair of the new paths on extracted wires
$(ECO_STAMPS)/repair: FORCE | $(ECO_FLOW)/e3_route.odb
	$(call stamp,$(ECO_FLOW)/e3_route.odb eco/repair.tcl eco/common.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),ECO_NAME=$(ECO_NAME))
$(ECO_FLOW)/e4_repair.odb: $(ECO_STAMPS)/repair
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/repair.tcl 2>&1 | tee $(ECO_FLOW)/logs/e4_repair.log

# 5. Final database, netlist, parasitics and GDS of the ECO
$(ECO_STAMPS)/final: FORCE | $(ECO_FLOW)/e4_repair.odb
	$(call stamp,$(ECO_FLOW)/e4_repair.odb eco/final.tcl $(SETTINGS) $(CONSTRAINTS) $(ECO_CONSTRAINTS),)
$(ECO_FLOW)/6_final.def: $(ECO_STAMPS)/final
	$(ECO_LAYOUT_ENV) $(PNR_RUN) eco/final.tcl 2>&1 | tee $(ECO_FLOW)/logs/e5_final.log

endif

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def flow/stream.py
	$(STREAM_RUN) -rd def=$(ECO_FLOW)/6_final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -r flow/stream.py 2>&1 | tee $(ECO_FLOW)/logs/e6_stream.log

eco: $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.gds

# The except table of the frozen compare, from the functional patch's report
eco-except: $(ECO_FLOW)/e1_patch.odb
	python3 eco/frozen_except.py --name $(ECO_NAME) --base $(ECO_FLOW)/base_insts.txt \
	  $(ECO_FLOW)/functional_patch.txt signoff/$(ECO_NAME).except.toml

# The project's own checks on the ECO's layout and on the patched copy. The
# reports run in a second make on the ECO's folder, which must not remake
# its layout with the mainline's stages.
ECO_SUBMAKE = $(MAKE) FLOW=$(ECO_FLOW) HANDOFF_CONSTRAINTS=$(ECO)/constraints MAIN_SDC=$(ECO)/constraints/func_aged.sdc \
  LAYOUT_SDC=$(ECO)/constraints/flow.sdc -o $(ECO_FLOW)/6_final.def -o $(ECO_FLOW)/6_final.gds

# Spares that a metal-only change uses are registers in the scan and
# floorplan checks, and on their bound nets in the spare check
ECO_USED = $(if $(ECO_METAL),$(ECO_BINDING))

eco-checks: eco eco-handoff
	CHECK_DB=$(ECO_FLOW)/6_final.odb CHECK_LEGAL=1 SPARE_USED=$(ECO_USED) $(PNR_RUN) checks/floorplan_check.tcl \
	  2>&1 | tee $(ECO_FLOW)/logs/floorplan_check.log
	tclsh checks/slvt_share.tcl $(ECO_FLOW)/6_final.def
	tclsh checks/derate_report.tcl $(ECO_FLOW)/6_final.v
	$(ECO_SUBMAKE) clock-report gate-report
	$(ECO_SUBMAKE) spare-check SPARE_DEF=$(ECO_FLOW)/6_final.def SPARE_REFERENCE=$(FLOW)/5_1_global.def SPARE_USED=$(ECO_USED)
	SPARE_USED=$(ECO_USED) checks/scan_shift.sh $(ECO_FLOW)/6_final.v 2>&1 | tee $(ECO_FLOW)/logs/scan_shift.log
	checks/reset_xcheck.sh --rtl-dir $(ECO_SRC)/rtl $(ECO_FLOW)/6_final.v 2>&1 | tee $(ECO_FLOW)/logs/reset_xcheck.log
	cd $(ECO_SRC) && checks/random_start.sh 2>&1 | tee $(abspath $(ECO_FLOW))/logs/random_start.log
	$(MAKE) eco-wrap-bench
	$(if $(ECO_METAL),$(MAKE) eco-layers)

# Hand-off views of the ECO's database; those of the mainline are handoff
# and views
eco-handoff: eco
	$(ECO_SUBMAKE) layout-handoff

eco-views: eco
	$(ECO_SUBMAKE) VIEWS_DIR=views layout-views

# ENTRIES past 2^32 - 1 on the patched copy's RTL
ECO_WRAP_BENCH := $(ECO)/bench/entries_wrap
ECO_WRAP_FILES = $(ECO_RTL) $(sort $(wildcard $(ECO_SRC)/tb/models/*)) $(addprefix $(ECO_SRC)/,tb/cdict_tb_pkg.sv \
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

# Per-layer comparison of the base's and the ECO's GDS: the masks that the
# change needs
eco-layers: $(ECO_FLOW)/6_final.gds $(FLOW)/6_final.gds
	@mkdir -p $(ECO_FLOW)/reports
	$(STREAM_RUN) -rd base=$(FLOW)/6_final.gds -rd change=$(ECO_FLOW)/6_final.gds -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd out=$(ECO_FLOW)/reports/gds_layers.txt -r eco/gds_layers.py 2>&1 | tee $(ECO_FLOW)/logs/gds_layers.log

eco-signoff: eco-handoff eco-source eco-synth
	$(SIGNOFF) run signoff/calambac_dict_$(ECO_NAME).toml $(SIGNOFF_ARGS)
	$(MAKE) eco-checks

# CI: the patches apply, and the ECO configuration's lock, design and bench pass
eco-ci: eco-source
	$(SIGNOFF) run signoff/calambac_dict_$(ECO_NAME).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_$(ECO_NAME)
	$(MAKE) eco-wrap-bench

# Layout pictures of the release: the README's, and the run record's with
# the used spares marked
eco-picture: $(ECO_FLOW)/6_final.def flow/picture.py
	python3 flow/picture.py $(ECO_FLOW)/6_final.def doc/layout.png 900 $(ECO_LEFS) 2>&1 | tee $(ECO_FLOW)/logs/layout_picture.log
	PICTURE_MARK="$$(awk -F'\t' '$$3 ~ /^spare_/ {print $$3}' $(ECO_BINDING) | tr '\n' ' ')" \
	  python3 flow/picture.py $(ECO_FLOW)/6_final.def runs/release_1_5_spares.png 900 $(ECO_LEFS) \
	  2>&1 | tee -a $(ECO_FLOW)/logs/layout_picture.log
