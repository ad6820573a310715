# ------------------------------------------------------------------------------
# Makefile                Build, layout and checks of bfjd
# ------------------------------------------------------------------------------

include tools/tools.mk

DESIGN     := bfjd
BUILD_DIR  ?= build/$(DESIGN)
THREADS    ?= 8

# The layout repeats exactly only at a fixed thread count, and the committed
# views and the recorded runs were made at 6. THREADS sets only the
# simulations, synthesis and sign-off jobs.
LAYOUT_THREADS := 6

RTL_FILES  ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
NETLIST    ?= $(BUILD_DIR)/synth/$(DESIGN).v
DESIGN_KEY  = $(if $(wildcard design.json),$(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))'))
CLOCK_PORTS = $(call DESIGN_KEY,c["port"] for c in d["clocks"])
RESET_PORTS = $(call DESIGN_KEY,[d["reset"]["port"]] + [r["port"] for r in d.get("more_resets", [])])

# The kit and the flow scripts' sky130hd platform come from the machine
ifeq ($(wildcard $(PDK_ROOT)/sky130A/libs.ref),)
$(error PDK_ROOT must name the folder that holds sky130A, and is "$(PDK_ROOT)")
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/sky130hd),)
$(error FLOW_HOME must name the flow folder that holds platforms/sky130hd, and is "$(FLOW_HOME)")
endif

PDK_LIBS   := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB   := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAMS      := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(SRAMS:%=$(BUILD_DIR)/views/%.lef)
MACRO_LIBS := $(SRAMS:%=$(BUILD_DIR)/views/%.lib)

SDC_FILES  := $(wildcard constraints/*.sdc)
SETTINGS   := flow/settings/design.tcl flow/checks.tcl

export BUILD_DIR THREADS BENCH_SIM

.PHONY: synth floorplan pdn scan place ci-flow equiv early check-floorplan \
        check-floorplan-bad power-sources power-sources-bad picture congestion-picture eco-picture ci FORCE
.DELETE_ON_ERROR:

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage's stamp holds the hashes of its inputs and the tools' versions, and
# is rewritten only when they change, so make redoes a stage on new content.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==============================================================================
# SRAM views
# ==============================================================================

# Run-time copies: every input pin gets a gate area for the antenna check, and
# the Liberty loses the 0.04 ns slew limit that no cell meets.
$(BUILD_DIR)/views/%.lef: $(PDK_LIBS)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(BUILD_DIR)/views/%.lib: $(PDK_LIBS)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(NETLIST)

$(BUILD_DIR)/synth/inputs.sha: $(RTL_FILES) $(wildcard design.json) tools/synth.tcl $(SDC_FILES) \
                               $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(stamp)

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha
	SYNTH_DIR=$(@D) DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_FUNC=constraints/func.sdc \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(MACRO_LEFS)" $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -4 $(@D)/synth.log

# ==============================================================================
# Layout stages, each from the checkpoint before it
# ==============================================================================

# Arguments: stage script, stage folder, starting point
define layout_stage
	STAGE_DIR=$(@D) START_DB=$(3) NETLIST=$(NETLIST) $(PNR) $(PNR_LOG) $(2)/run.log $(1) \
	    > /dev/null 2>&1 || { tail -20 $(2)/run.log; exit 1; }
endef

floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb
pdn:       $(BUILD_DIR)/pdn/$(DESIGN).odb
scan:      $(BUILD_DIR)/scan/$(DESIGN).odb
place:     $(BUILD_DIR)/place/$(DESIGN).odb

$(BUILD_DIR)/floorplan/inputs.sha: $(NETLIST) flow/floorplan.tcl flow/settings/floorplan.tcl \
                                   $(SETTINGS) $(SDC_FILES) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(stamp)

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/floorplan/inputs.sha
	$(call layout_stage,flow/floorplan.tcl,$(@D),-)
	@cat $(@D)/floorplan.rpt

$(BUILD_DIR)/pdn/inputs.sha: $(BUILD_DIR)/floorplan/$(DESIGN).odb flow/power_grid.tcl \
                             flow/settings/power_grid.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD_DIR)/pdn/$(DESIGN).odb: $(BUILD_DIR)/pdn/inputs.sha
	$(call layout_stage,flow/power_grid.tcl,$(@D),$(BUILD_DIR)/floorplan/$(DESIGN).odb)

$(BUILD_DIR)/scan/inputs.sha: $(BUILD_DIR)/pdn/$(DESIGN).odb flow/scan_swap.tcl \
                              flow/settings/scan.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/scan/inputs.sha
	$(call layout_stage,flow/scan_swap.tcl,$(@D),$(BUILD_DIR)/pdn/$(DESIGN).odb)
	@cat $(@D)/scan_swap.rpt

$(BUILD_DIR)/place/inputs.sha: $(BUILD_DIR)/scan/$(DESIGN).odb flow/place.tcl flow/settings/scan.tcl \
                               flow/settings/place.tcl $(SETTINGS) $(SDC_FILES) $(MACRO_LIBS) FORCE
	$(stamp)

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/place/inputs.sha
	$(call layout_stage,flow/place.tcl,$(@D),$(BUILD_DIR)/scan/$(DESIGN).odb)
	@echo "placed: wns $$(cat $(@D)/wns.rpt) tns $$(cat $(@D)/tns.rpt) hold $$(cat $(@D)/hold.rpt)"

ci-flow: place

# ==============================================================================
# Checks of the placed design
# ==============================================================================

equiv: $(BUILD_DIR)/equiv/pass

$(BUILD_DIR)/equiv/inputs.sha: $(BUILD_DIR)/place/$(DESIGN).odb $(RTL_FILES) $(MACRO_LIBS) $(EQUIV) FORCE
	$(stamp)

$(BUILD_DIR)/equiv/pass: $(BUILD_DIR)/equiv/inputs.sha
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	CLOCK_PORTS="$(CLOCK_PORTS)" RESET_PORTS="$(RESET_PORTS)" \
	    $(EQUIV) $(BUILD_DIR)/place/$(DESIGN).v $(@D) $(BUILD_DIR)/synth/stages
	@touch $@

early: $(BUILD_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place/$(DESIGN).def

check-floorplan: $(BUILD_DIR)/place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- \
	    $(BUILD_DIR)/floorplan/$(DESIGN).def $(BUILD_DIR)/place/$(DESIGN).def $(BUILD_DIR)/place/scan_chains.txt

# The deliberately bad layout must be refused.
check-floorplan-bad: $(MACRO_LEFS)
	! python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- \
	    tests/cases/floorplan_bad.def tests/cases/floorplan_bad.def tests/cases/floorplan_bad_chains.txt

# Sign-off's power sources sit at both ends of each met5 strap of the grid.
power-sources: $(BUILD_DIR)/pdn/$(DESIGN).odb
	python3 scripts/power_sources.py --check $(BUILD_DIR)/pdn/$(DESIGN).def signoff/$(DESIGN).sources.toml

# A source file whose last strap has moved must be refused.
power-sources-bad: $(BUILD_DIR)/pdn/$(DESIGN).odb
	! python3 scripts/power_sources.py --check $(BUILD_DIR)/pdn/$(DESIGN).def tests/cases/sources_bad.toml

# Written again only when the grid changes, then committed.
power-sources-write: $(BUILD_DIR)/pdn/$(DESIGN).odb
	python3 scripts/power_sources.py \
	    $(BUILD_DIR)/pdn/$(DESIGN).def signoff/$(DESIGN).sources.toml

picture: $(BUILD_DIR)/place/$(DESIGN).odb
	DEF=$(BUILD_DIR)/place/$(DESIGN).def PICTURE=runs/placed.png WIDTH=1200 \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# Global routing overflow over the placement density; PICTURE names the file.
CONGESTION_PICTURE ?= runs/congestion.png

congestion-picture: $(BUILD_DIR)/grt/$(DESIGN).odb
	DEF=$(BUILD_DIR)/grt/$(DESIGN).def CONGESTION=$(BUILD_DIR)/grt/congestion.rpt \
	    PICTURE=$(CONGESTION_PICTURE) WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit flow/picture.tcl > $(BUILD_DIR)/congestion_picture.log 2>&1
	@test -s $(CONGESTION_PICTURE)

# The final layout with both changes, the cells that each change added or
# resized highlighted (the first in green, the second in yellow).
ECO_PICTURE ?= runs/31_eco_cells.png

eco-picture: eco
	DEF=build/eco/final/$(DESIGN).def CHANGES="build/eco1/final/changes.rpt build/eco/final/changes.rpt" \
	    PICTURE=$(ECO_PICTURE) WIDTH=1800 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit flow/eco_picture.tcl > build/eco/eco_picture.log 2>&1 \
	    || { tail -20 build/eco/eco_picture.log; exit 1; }
	@test -s $(ECO_PICTURE)

# ==============================================================================
# Unit benches
# ==============================================================================

.PHONY: unit unit-detector-4 unit-detector-3 unit-filter-4 unit-filter-3 unit-field unit-sequencer unit-index-bad

# The detector and filter benches run at the four lanes they were written for
# and at the three of the block. Each bench also fails on a corrupted value.
# The targets are independent, so make -j runs them side by side. They are
# phony, and make looks up no pattern rule for a phony target, so the lane
# counts are listed as static patterns.
unit: unit-detector-4 unit-detector-3 unit-filter-4 unit-filter-3 unit-field unit-sequencer

unit-detector-4 unit-detector-3: unit-detector-%:
	LANES=$* BUILD_DIR=$(abspath $(BUILD_DIR)/unit_detector) tb/unit/detector/run.sh

unit-filter-4 unit-filter-3: unit-filter-%:
	$(MAKE) -C tb/unit/task_filter run fail LANES=$*

unit-field:
	$(MAKE) -C tb/unit/df_buffer run fail late

# The corrupted-check runs of this bench take ten minutes, so CI runs it as
# written only.
unit-sequencer:
	QUICK=1 BUILD_DIR=$(abspath $(BUILD_DIR)/unit_sequencer) tb/unit/integration/run.sh sequencer_tb

# Copies of the RTL with one array index driven past its end, each of which
# must stop its unit bench on the index check.
INDEX_BAD := $(BUILD_DIR)/index_bad

unit-index-bad:
	rm -rf $(INDEX_BAD)
	mkdir -p $(INDEX_BAD)
	cp -r rtl $(INDEX_BAD)/rtl
	sed -i "s/track_macro\[0\] <= slot_macro;/track_macro[0] <= 2'd3;/" $(INDEX_BAD)/rtl/df_buffer.sv
	sed -i "s/write_lane  = LANE_BITS'(i);/write_lane  = LANE_BITS'(LANES);/" $(INDEX_BAD)/rtl/task_filter.sv
	sed -i "s/: arrival.slot;/: 3'(ACCS);/" $(INDEX_BAD)/rtl/task_solve.sv
	! diff -q rtl/df_buffer.sv $(INDEX_BAD)/rtl/df_buffer.sv > /dev/null
	! diff -q rtl/task_filter.sv $(INDEX_BAD)/rtl/task_filter.sv > /dev/null
	! diff -q rtl/task_solve.sv $(INDEX_BAD)/rtl/task_solve.sv > /dev/null
	! $(MAKE) -C tb/unit/df_buffer run RTL_DIR=$(abspath $(INDEX_BAD))/rtl BUILD=$(abspath $(INDEX_BAD))/df_buffer \
	    > $(INDEX_BAD)/df_buffer.log 2>&1
	grep -q "index check: df_buffer" $(INDEX_BAD)/df_buffer.log
	! $(MAKE) -C tb/unit/task_filter run LANES=3 RTL_DIR=$(abspath $(INDEX_BAD))/rtl \
	    BUILD=$(abspath $(INDEX_BAD))/task_filter > $(INDEX_BAD)/task_filter.log 2>&1
	grep -q "index check: task_filter" $(INDEX_BAD)/task_filter.log
	! LANES=3 RTL_DIR=$(abspath $(INDEX_BAD))/rtl BUILD_DIR=$(abspath $(INDEX_BAD))/detector \
	    tb/unit/detector/run.sh solve_tb > $(INDEX_BAD)/solve.log 2>&1
	grep -q "index check: task_solve" $(INDEX_BAD)/detector/lanes3/solve_tb.k6*.log
	@echo "index checks: each mutated copy stopped its bench"

# ==============================================================================
# Bench stimulus rules
# ==============================================================================

.PHONY: bench-load-bad

BENCH_FILES = $(call DESIGN_KEY,d["bench"]["files"])
STANDIN_DIR = $(BUILD_DIR)/bench_load_bad

# The bench on its replaying stand-in, with the first field begun 560 cycles
# after the core reset, inside the weight-file load, must stop on that rule.
bench-load-bad:
	mkdir -p $(STANDIN_DIR)
	$(BENCH_SIM) -j 3 --top-module bfjd_tb -Mdir $(STANDIN_DIR)/obj \
	    $(filter-out tb/bfjd_tb.sv,$(BENCH_FILES)) tb/selftest/bfjd.sv tb/bfjd_tb.sv > $(STANDIN_DIR)/build.log 2>&1
	$(STANDIN_DIR)/obj/Vbfjd_tb +test=first_cycle > $(STANDIN_DIR)/lead600.log 2>&1
	grep -q "^BENCH PASS" $(STANDIN_DIR)/lead600.log
	! grep -q "BENCH FAIL" $(STANDIN_DIR)/lead600.log
	! $(STANDIN_DIR)/obj/Vbfjd_tb +test=first_cycle +first_lead=560 > $(STANDIN_DIR)/lead560.log 2>&1
	grep -q "BENCH FAIL ant: field begins .* after the core reset, inside the weight-file load" $(STANDIN_DIR)/lead560.log
	@echo "bench-load-bad: a field begun 560 cycles after the core reset is refused"

# ==============================================================================
# Known misses of the base RTL
# ==============================================================================

.PHONY: bench-stall-hang bench-stall-hang-eco

STALL_DIR     := $(BUILD_DIR)/bench_stall_hang
STALL_RELEASE ?= 21346
STALL_LOG      = $(STALL_DIR)/release_$(STALL_RELEASE).log

# The top-level bench on the RTL, with sym_tready held across the solve of a
# DF2 and raised at T_2 + STALL_RELEASE. The base revision hangs there (design
# review, finding V7), so this target fails until the RTL is fixed and stays
# outside ci and the sign-off bench runs.
bench-stall-hang: $(STALL_DIR)/obj/Vbfjd_tb
	$< +test=stall_hang +release=$(STALL_RELEASE) > $(STALL_LOG) 2>&1 || true
	grep -v "^-" $(STALL_LOG) | tail -n 8
	grep -q "^BENCH PASS" $(STALL_LOG)

# The same case on the RTL with both late changes, whose patches leave the
# per-user task and the symbol output as they are. It fails there too.
bench-stall-hang-eco: eco-src
	$(MAKE) bench-stall-hang STALL_DIR=build/eco/bench_stall_hang \
	    RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')" \
	    BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))')"

$(STALL_DIR)/obj/Vbfjd_tb: $(RTL_FILES) $(BENCH_FILES) models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                           models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/unit/integration/sky130_fd_sc_hd__sdlclkp_4.v
	mkdir -p $(STALL_DIR)
	$(BENCH_SIM) -j 2 --top-module bfjd_tb -Mdir $(STALL_DIR)/obj \
	    $(filter-out $(BENCH_FILES),$^) $(BENCH_FILES) > $(STALL_DIR)/build.log 2>&1 || { tail -20 $(STALL_DIR)/build.log; exit 1; }

# ==============================================================================
# Stall fix benches
# ==============================================================================

.PHONY: bench-stall bench-stall-eco-fix bench-stall-sweep bench-stall-sweep-base stall-assert-bad \
        mutant-fix mutant-fix-load mutant-fix-load-df2 mutant-fix-mask mutant-fix-mask-short mutant-fix-drop

STALL_WORK   := build/stall
BENCH_MODELS := models/sky130_sram_2kbyte_1rw1r_32x512_8.v models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                tb/unit/integration/sky130_fd_sc_hd__sdlclkp_4.v
TREE_FILES    = $(shell python3 -c 'import json; d = json.load(open("$(1)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# The bench of a source tree with its assertions live, and a copy of the
# tree's cases, so that a later make fix-src cannot pull them from under a
# sweep. Arguments: source tree, bench folder, build threads, files
define tree_bench
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/tests/cases $(2)/cases
	$(BENCH_SIM) -j $(3) --assert --top-module bfjd_tb -Mdir $(2)/obj $(BENCH_MODELS) $(4) \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# Arguments: bench folder, plusargs, log name
define tree_run
	$(1)/obj/Vbfjd_tb $(2) +cases=$(1)/cases > $(1)/$(3).log 2>&1 || true
	grep -v "^-" $(1)/$(3).log | tail -n 4
	grep -q "^BENCH PASS" $(1)/$(3).log
endef

# The V7 case on each revision of release 1.1, at its default release time
# and at T_2 + 21,347, where the solve's last result comes in the flush's last
# cycle, and the DF1 case at its default. The short form of the abandon runs
# follows: a DF2 held across idle and synchronization slots, a missing data
# field, and the last user's set complete at T_2 + 25,999.
define stall_runs
	$(call tree_run,$(1),+test=stall_hang,stall_hang)
	$(call tree_run,$(1),+test=stall_hang +release=21347,stall_hang_21347)
	$(call tree_run,$(1),+test=df1_stall,df1_stall)
	$(call tree_run,$(1),+test=held_idle,held_idle)
	$(call tree_run,$(1),+test=missing_field +watchdog=473850,missing_field)
	$(call tree_run,$(1),+test=late_last +offer=25870,late_last_25870)
	grep -q "set complete at T + 25999" $(1)/late_last_25870.log
endef

bench-stall: fix-src
	$(call tree_bench,$(FIX_SRC),$(STALL_WORK)/fix,3,$(call TREE_FILES,$(FIX_SRC)))
	$(call stall_runs,$(STALL_WORK)/fix)

bench-stall-eco-fix: eco-fix-src
	$(call tree_bench,$(ECO_FIX_SRC),$(STALL_WORK)/eco_fix,3,$(call TREE_FILES,$(ECO_FIX_SRC)))
	$(call stall_runs,$(STALL_WORK)/eco_fix)

# Every release time of the V7 window, T_2 + 21,200 to 21,600, also with
# slot 2 at fewer users. The DF1 window, T_1 + 50,600 to 52,100, spans the
# releases after which a held DF1 solve still issues when it is abandoned at
# the latest DF2 filter start less 8 cycles (T_1 + 51,994).
V7_FIRST    := 21200
V7_LAST     := 21600
DF1_FIRST   := 50600
DF1_LAST    := 52100
SWEEP_JOBS  ?= 6
SWEEP        = python3 scripts/release_sweep.py --jobs $(SWEEP_JOBS)

# Arguments: revision, bench folder, summary file
define release_sweeps
	$(SWEEP) --label $(1) --bench $(2)/obj/Vbfjd_tb --cases $(2)/cases --summary $(3) --logs $(2)/failed \
	    --test stall_hang --first $(V7_FIRST) --last $(V7_LAST) || touch $(2)/failed.flag
	$(SWEEP) --label $(1) --bench $(2)/obj/Vbfjd_tb --cases $(2)/cases --summary $(3) --logs $(2)/failed \
	    --test fewer_users --first $(V7_FIRST) --last $(V7_LAST) || touch $(2)/failed.flag
	$(SWEEP) --label $(1) --bench $(2)/obj/Vbfjd_tb --cases $(2)/cases --summary $(3) --logs $(2)/failed \
	    --test df1_stall --first $(DF1_FIRST) --last $(DF1_LAST) || touch $(2)/failed.flag
endef

SWEEP_HEADER := revision       run          first   last  runs failed  dropped

bench-stall-sweep: fix-src eco-fix-src
	$(call tree_bench,$(FIX_SRC),$(STALL_WORK)/sweep_fix,6,$(call TREE_FILES,$(FIX_SRC)))
	$(call tree_bench,$(ECO_FIX_SRC),$(STALL_WORK)/sweep_eco_fix,6,$(call TREE_FILES,$(ECO_FIX_SRC)))
	echo "$(SWEEP_HEADER)" > $(STALL_WORK)/sweep.txt
	$(call release_sweeps,bfjd_fix,$(STALL_WORK)/sweep_fix,$(STALL_WORK)/sweep.txt)
	$(call release_sweeps,bfjd_eco_fix,$(STALL_WORK)/sweep_eco_fix,$(STALL_WORK)/sweep.txt)
	cat $(STALL_WORK)/sweep.txt
	test ! -e $(STALL_WORK)/sweep_fix/failed.flag
	test ! -e $(STALL_WORK)/sweep_eco_fix/failed.flag

# The same sweeps on the base RTL of release 1.0, which hangs in part of the
# V7 window. Like bench-stall-hang, this target fails.
bench-stall-sweep-base:
	$(call tree_bench,.,$(STALL_WORK)/sweep_base,6,$(RTL_FILES) $(BENCH_FILES))
	echo "$(SWEEP_HEADER)" > $(STALL_WORK)/sweep_base.txt
	$(call release_sweeps,bfjd,$(STALL_WORK)/sweep_base,$(STALL_WORK)/sweep_base.txt)
	cat $(STALL_WORK)/sweep_base.txt
	test ! -e $(STALL_WORK)/sweep_base/failed.flag

# A copy of the fixed RTL whose sequencer holds solve_abort once it is set,
# so that the abort meets the per-user task's operations. The flush's
# assertion must stop the V7 run.
ASSERT_RTL := $(STALL_WORK)/assert_bad_rtl

stall-assert-bad: fix-src
	rm -rf $(ASSERT_RTL)
	cp -r $(FIX_SRC)/rtl $(ASSERT_RTL)
	sed -i '/^      solve_abort    <= 1.b0;$$/{N;s/^      solve_abort    <= 1.b0;\n$$/\n/}' $(ASSERT_RTL)/sequencer.sv
	test $$(diff $(FIX_SRC)/rtl/sequencer.sv $(ASSERT_RTL)/sequencer.sv | grep -c '^<') -eq 1
	$(call tree_bench,$(FIX_SRC),$(STALL_WORK)/assert_bad,3,$(subst $(FIX_SRC)/rtl/,$(ASSERT_RTL)/,$(call TREE_FILES,$(FIX_SRC))))
	! $(STALL_WORK)/assert_bad/obj/Vbfjd_tb +test=stall_hang +cases=$(STALL_WORK)/assert_bad/cases \
	    > $(STALL_WORK)/assert_bad/stall_hang.log 2>&1
	grep -m 1 "solve abandoned [0-9]* cycles after another task's lane operation" $(STALL_WORK)/assert_bad/stall_hang.log

# Mutants of the fix, each on a copy of the fixed RTL, and the bench run
# that must fail with it. Outside CI.
FIX_MUTANTS                := load load-df2 mask mask-short drop
MUTANT_FIX_FILE_load       := bfjd.sv
MUTANT_FIX_RUN_load        := +test=stall_hang
MUTANT_FIX_FILE_load-df2   := bfjd.sv
MUTANT_FIX_RUN_load-df2    := +test=df1_stall
MUTANT_FIX_FILE_mask       := bfjd.sv
MUTANT_FIX_RUN_mask        := +test=stall_hang
MUTANT_FIX_FILE_mask-short := bfjd.sv
MUTANT_FIX_RUN_mask-short  := +test=stall_hang +release=21347
MUTANT_FIX_FILE_drop       := task_solve.sv
MUTANT_FIX_RUN_drop        := +test=late

mutant-fix: $(FIX_MUTANTS:%=mutant-fix-%)

$(FIX_MUTANTS:%=mutant-fix-%): mutant-fix-%: fix-src
	rm -rf $(STALL_WORK)/mutant_rtl_$*
	cp -r $(FIX_SRC)/rtl $(STALL_WORK)/mutant_rtl_$*
	sed -i -f tests/cases/mutants/fix_$(subst -,_,$*).sed $(STALL_WORK)/mutant_rtl_$*/$(MUTANT_FIX_FILE_$*)
	! cmp -s $(FIX_SRC)/rtl/$(MUTANT_FIX_FILE_$*) $(STALL_WORK)/mutant_rtl_$*/$(MUTANT_FIX_FILE_$*)
	$(call tree_bench,$(FIX_SRC),$(STALL_WORK)/mutant_$*,3,$(subst $(FIX_SRC)/rtl/,$(STALL_WORK)/mutant_rtl_$*/,$(call TREE_FILES,$(FIX_SRC))))
	! $(STALL_WORK)/mutant_$*/obj/Vbfjd_tb $(MUTANT_FIX_RUN_$*) +cases=$(STALL_WORK)/mutant_$*/cases \
	    > $(STALL_WORK)/mutant_$*/run.log 2>&1
	! grep -q "^BENCH PASS" $(STALL_WORK)/mutant_$*/run.log
	grep -m 1 "^BENCH FAIL" $(STALL_WORK)/mutant_$*/run.log

# ==============================================================================
# Abandoned work of the stall fix
# ==============================================================================

.PHONY: bench-abandon bench-abandon-fix bench-abandon-eco-fix bench-abandon-base late-sweep-bad

# The probe is bound into the design for these benches only and prints the
# lane operations and results around each solve abort. BENCH_FLUSH makes it
# read the flush of the revisions of release 1.1.
ABANDON_PROBE := tb/abandon_probe.sv
ABANDON_TABLE := $(STALL_WORK)/abandon.txt

# A run whose failure is recorded, for the base RTL, which is expected to
# fail some. Arguments: bench folder, plusargs, log name
define tree_run_kept
	$(1)/obj/Vbfjd_tb $(2) +cases=$(1)/cases > $(1)/$(3).log 2>&1 || true
	grep -v "^-" $(1)/$(3).log | tail -n 4
	grep -q "^BENCH PASS" $(1)/$(3).log || echo $(3) >> $(1)/failed.txt
endef

# Every case of abandoned or cut-short work in section 13.3 of the
# specification, each run kept with its log and a failure listed.
# held_idle (SF3) holds slot 1 DF2 while slot 2 is idle and slot 3
# synchronizes, released in slot 3 and in slot 2; missing_field (SF8) sends
# no beat of slot 2 DF1 and ends with the prescribed core reset; late_last
# (SF4) completes the last user's set at T_2 + 25,929. late_last
# +release=51986 must show the DF1 solve of slot 2 abandoned at
# T_2 + 51,994 with operations in the lanes, and missing_field the DF1 solve
# of slots 3 and 4 abandoned as it starts. Arguments: bench folder
define abandon_runs
	rm -rf $(1)/failed.txt $(1)/reject
	$(call tree_run_kept,$(1),+test=held_idle,held_idle)
	$(call tree_run_kept,$(1),+test=held_idle +release=30000,held_idle_30000)
	$(call tree_run_kept,$(1),+test=missing_field +watchdog=473850,missing_field)
	$(call tree_run_kept,$(1),+test=late_last,late_last)
	$(call tree_run_kept,$(1),+test=late_last +release=51986,late_last_51986)
	$(call tree_run_kept,$(1),+test=late,late)
	$(call tree_run_kept,$(1),+test=short_field,short_field)
	$(call tree_run_kept,$(1),+test=wgt_stall,wgt_stall)
	$(call tree_run_kept,$(1),+test=cfg_reset,cfg_reset)
	$(call tree_run_kept,$(1),+test=core_reset,core_reset)
	$(call tree_run_kept,$(1),+test=fewer_users,fewer_users)
	$(call tree_run_kept,$(1),+test=fewer_users +release=21346,fewer_users_21346)
	$(call tree_run_kept,$(1),+test=stall_hang +hold_weights,stall_hang_hold_weights)
	$(call tree_run_kept,$(1),+test=df1_stall,df1_stall)
	$(call tree_run_kept,$(1),+test=stall_hang,stall_hang)
	grep -q "slot 2, T + 51994): [1-9][0-9]* lane operations in flight" $(1)/late_last_51986.log \
	    || echo late_last_51986_probe >> $(1)/failed.txt
	grep -q "slot 3, T + [0-9]*): " $(1)/missing_field.log || echo missing_field_probe >> $(1)/failed.txt
	grep -q "slot 4, T + [0-9]*): " $(1)/missing_field.log || echo missing_field_probe_4 >> $(1)/failed.txt
	$(call range_rejects,$(1))
endef

# A plusarg outside the range that a run assumes stops it with a plain
# message: df1_stall released in slot 2 would hold DF2 too, which its own
# count of the held field leaves out. Argument: bench folder
define range_rejects
	mkdir -p $(1)/reject
	$(foreach r,df1_stall:+release=60000 stall_hang:+release=30000 fewer_users:+release=21100 \
	    late_last:+offer=25900 held_idle:+release=10000 missing_field:+reset_at=30000%+watchdog=473850, \
	    ! $(1)/obj/Vbfjd_tb +test=$(word 1,$(subst :, ,$(r))) $(subst %, ,$(word 2,$(subst :, ,$(r)))) +cases=$(1)/cases \
	        > $(1)/reject/$(word 1,$(subst :, ,$(r))).log 2>&1 || echo reject_$(word 1,$(subst :, ,$(r))) >> $(1)/failed.txt
	grep -q "^BENCH FAIL .*outside .* the range that this run assumes" $(1)/reject/$(word 1,$(subst :, ,$(r))).log \
	    || grep -q "^BENCH FAIL held_idle: release at T_2 + .* is outside slots 2 and 3" $(1)/reject/$(word 1,$(subst :, ,$(r))).log \
	    || echo reject_$(word 1,$(subst :, ,$(r)))_message >> $(1)/failed.txt
	)
	grep -h "^BENCH FAIL" $(1)/reject/*.log
endef

# SF4: the last user's set of slot 2 completing at every 100th cycle from
# T_2 + 24,000 and at each of the last 64 cycles before T_2 + 26,000, with
# every user served and the DF1 chain's margin to T_2 + 51,994 in a table.
# Arguments: revision, bench folder, summary file
define late_sweep
	python3 scripts/late_last_sweep.py --jobs $(SWEEP_JOBS) --label $(1) --bench $(2)/obj/Vbfjd_tb \
	    --cases $(2)/cases --summary $(3) --table $(2)/late_last_sweep.txt --logs $(2)/late_failed \
	    || echo late_last_sweep >> $(2)/failed.txt
endef

# One line per run: revision, run, outcome, and the drops that the
# scoreboards counted. Arguments: revision, bench folder, table file
define abandon_table
	for log in $(2)/*.log; do \
	    run=$$(basename $$log .log); test $$run = build && continue; \
	    outcome=$$(grep -q "^BENCH PASS" $$log && echo pass || echo fail); \
	    drops=$$(sed -n 's/^run [a-z_0-9]*: [0-9]* weight packets checked, \([0-9]*\) dropped; [0-9]* symbols checked, \([0-9]*\) dropped$$/\1 \2/p' $$log); \
	    printf "%-14s %-26s %-5s %s\n" $(1) $$run $$outcome "$${drops:--}"; \
	done >> $(3)
endef

ABANDON_HEADER := revision       run                        out   weights symbols dropped

# One revision: build, the abandon runs, the SF4 sweep, and the tables.
# Arguments: revision, source tree, bench folder
define abandon_revision
	$(call tree_bench,$(2),$(3),3,+define+BENCH_FLUSH $(call TREE_FILES,$(2)) $(ABANDON_PROBE))
	$(call abandon_runs,$(3))
	echo "$(ABANDON_HEADER)" > $(3)/abandon.txt
	$(call abandon_table,$(1),$(3),$(3)/abandon.txt)
	rm -f $(3)/late_sweep.txt
	$(call late_sweep,$(1),$(3),$(3)/late_sweep.txt)
	cat $(3)/abandon.txt $(3)/late_sweep.txt
	test ! -e $(3)/failed.txt || { echo "failed:"; cat $(3)/failed.txt; exit 1; }
endef

bench-abandon-fix: fix-src
	$(call abandon_revision,bfjd_fix,$(FIX_SRC),$(STALL_WORK)/abandon_fix)

bench-abandon-eco-fix: eco-fix-src
	$(call abandon_revision,bfjd_eco_fix,$(ECO_FIX_SRC),$(STALL_WORK)/abandon_eco_fix)

# Both revisions of release 1.1, and one table of their runs. The second
# revision runs even when the first fails.
bench-abandon:
	rm -f $(STALL_WORK)/abandon_fix.failed $(STALL_WORK)/abandon_eco_fix.failed
	$(MAKE) bench-abandon-fix || touch $(STALL_WORK)/abandon_fix.failed
	$(MAKE) bench-abandon-eco-fix || touch $(STALL_WORK)/abandon_eco_fix.failed
	cat $(STALL_WORK)/abandon_fix/abandon.txt > $(ABANDON_TABLE)
	tail -n +2 $(STALL_WORK)/abandon_eco_fix/abandon.txt >> $(ABANDON_TABLE)
	cat $(STALL_WORK)/abandon_fix/late_sweep.txt $(STALL_WORK)/abandon_eco_fix/late_sweep.txt >> $(ABANDON_TABLE)
	cat $(ABANDON_TABLE)
	test ! -e $(STALL_WORK)/abandon_fix.failed && test ! -e $(STALL_WORK)/abandon_eco_fix.failed

# Each new case alone on both revisions: SF3 (a DF2 held across idle and
# synchronization slots), SF8 (a missing data field) and SF4 (the sweep of
# the last user's set and the DF1 solve abandoned with it held)
.PHONY: abandon-benches bench-held-idle bench-missing-field bench-late-last

abandon-benches: fix-src eco-fix-src
	$(call tree_bench,$(FIX_SRC),$(STALL_WORK)/abandon_fix,3,+define+BENCH_FLUSH $(call TREE_FILES,$(FIX_SRC)) $(ABANDON_PROBE))
	$(call tree_bench,$(ECO_FIX_SRC),$(STALL_WORK)/abandon_eco_fix,3,+define+BENCH_FLUSH $(call TREE_FILES,$(ECO_FIX_SRC)) $(ABANDON_PROBE))

# Arguments: bench folder, and revision for the sweep
define held_idle_runs
	$(call tree_run,$(1),+test=held_idle,held_idle)
	$(call tree_run,$(1),+test=held_idle +release=30000,held_idle_30000)
endef

define missing_field_runs
	$(call tree_run,$(1),+test=missing_field +watchdog=473850,missing_field)
	grep "slot 3, T + [0-9]*): " $(1)/missing_field.log
	grep "slot 4, T + [0-9]*): " $(1)/missing_field.log
endef

define late_last_runs
	$(call tree_run,$(1),+test=late_last +release=51986,late_last_51986)
	grep "slot 2, T + 51994): [1-9][0-9]* lane operations in flight" $(1)/late_last_51986.log
	python3 scripts/late_last_sweep.py --jobs $(SWEEP_JOBS) --label $(2) --bench $(1)/obj/Vbfjd_tb \
	    --cases $(1)/cases --summary $(STALL_WORK)/late_sweep.txt --table $(1)/late_last_sweep.txt --logs $(1)/late_failed
endef

bench-held-idle: abandon-benches
	$(call held_idle_runs,$(STALL_WORK)/abandon_fix)
	$(call held_idle_runs,$(STALL_WORK)/abandon_eco_fix)

bench-missing-field: abandon-benches
	$(call missing_field_runs,$(STALL_WORK)/abandon_fix)
	$(call missing_field_runs,$(STALL_WORK)/abandon_eco_fix)

bench-late-last: abandon-benches
	rm -f $(STALL_WORK)/late_sweep.txt
	$(call late_last_runs,$(STALL_WORK)/abandon_fix,bfjd_fix)
	$(call late_last_runs,$(STALL_WORK)/abandon_eco_fix,bfjd_eco_fix)
	cat $(STALL_WORK)/late_sweep.txt

# The same on the base RTL of release 1.0, every run kept and the failures
# listed. Like bench-stall-sweep-base, this target fails.
bench-abandon-base:
	$(call tree_bench,.,$(STALL_WORK)/abandon_base,3,$(RTL_FILES) $(BENCH_FILES) $(ABANDON_PROBE))
	$(call abandon_runs,$(STALL_WORK)/abandon_base)
	echo "$(ABANDON_HEADER)" > $(STALL_WORK)/abandon_base/abandon.txt
	$(call abandon_table,bfjd,$(STALL_WORK)/abandon_base,$(STALL_WORK)/abandon_base/abandon.txt)
	cat $(STALL_WORK)/abandon_base/abandon.txt
	test ! -e $(STALL_WORK)/abandon_base/failed.txt || { echo "failed:"; cat $(STALL_WORK)/abandon_base/failed.txt; exit 1; }

# The sweep script on a stand-in bench that completes one set a cycle
# early, so that T + 25,999 is never reached: it must fail.
late-sweep-bad:
	rm -rf $(STALL_WORK)/late_sweep_bad && mkdir -p $(STALL_WORK)/late_sweep_bad
	! python3 scripts/late_last_sweep.py --jobs 2 --label bad --bench tests/cases/late_sweep_bad.sh \
	    --cases none --summary $(STALL_WORK)/late_sweep_bad/summary.txt \
	    --table $(STALL_WORK)/late_sweep_bad/table.txt --logs $(STALL_WORK)/late_sweep_bad/logs
	grep "completion cycles not reached: \[25999\]" $(STALL_WORK)/late_sweep_bad/summary.txt

# ==============================================================================
# Mutants that no test tells from the design
# ==============================================================================

.PHONY: mutant-equiv

# Each mutant of tests/cases/mutants is applied to a copy of its file, and
# its module is synthesized as the block has it (LANES = 3) and proved equal
# to the RTL from reset. Outside CI.
MUTANT_DIR       := $(BUILD_DIR)/mutant_equiv
MUTANT_BUDGET_S  ?= 900
MUTANT_FILE_94   := task_user.sv
MUTANT_TOP_94    := task_user
MUTANT_PARAM_94  := LANES=3
MUTANT_FILE_104  := task_solve.sv
MUTANT_TOP_104   := task_solve
MUTANT_PARAM_104 := LANES=3
MUTANT_FILE_110  := pivot.sv
MUTANT_TOP_110   := pivot
MUTANT_PARAM_110 :=

mutant-equiv: mutant-equiv-94 mutant-equiv-104 mutant-equiv-110

# The same proof with the module inside the part of the block that drives
# it: lanes that answer only the operations issued, LANE_LATENCY cycles
# later, while the task is busy (tb/mutants). Outside CI.
MUTANT_ENV_FILES := tb/mutants/lane_echo.sv tb/mutants/task_user_env.sv tb/mutants/task_solve_env.sv
MUTANT_FILE_104_bad  := task_solve.sv
MUTANT_TOP_104_bad   := task_solve
MUTANT_PARAM_104_bad := LANES=3

mutant-proof-%: tests/cases/mutants/%.sed $(RTL_FILES) $(MUTANT_ENV_FILES)
	mkdir -p $(MUTANT_DIR)/proof_$*/mutated
	sed -f $< rtl/$(MUTANT_FILE_$*) > $(MUTANT_DIR)/proof_$*/mutated/$(MUTANT_FILE_$*)
	! cmp -s rtl/$(MUTANT_FILE_$*) $(MUTANT_DIR)/proof_$*/mutated/$(MUTANT_FILE_$*)
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" PARAMETERS="$(MUTANT_PARAM_$*)" BUDGET_S=$(MUTANT_BUDGET_S) \
	    $(MUTANT_EQUIV) $(MUTANT_DIR)/proof_$* $(MUTANT_TOP_$*)_env \
	    $(MUTANT_DIR)/proof_$*/mutated/$(MUTANT_FILE_$*) $(RTL_FILES) $(MUTANT_ENV_FILES)

# The bad case, a parked term issued without its negate, must part.
mutant-proof-bad:
	! $(MAKE) --no-print-directory mutant-proof-104_bad
	grep -q "NOT-EQUIVALENT" $(MUTANT_DIR)/proof_104_bad/run.log

# Replays the inputs of mutant 94's witness from the module-level check
# (WITNESS = its waveform) on task_user and the mutated copy.
WITNESS     ?= $(MUTANT_DIR)/94/difference.vcd
WITNESS_DIR := $(MUTANT_DIR)/witness_94
WITNESS_PORTS := clk:1,rst_n:1,start:1,abort:1,slot_parity:1,est_valid:1,est_last:1,sel:8,est_index:7,est_data:24,cov_rdata:32,wgt_rdata:32,cfg:301,lane_result:270
USER_FILES  := rtl/bfjd_pkg.sv rtl/normalize.sv rtl/user_bank.sv rtl/user_results.sv rtl/task_user.sv

mutant-witness-94: tests/cases/mutants/94.sed $(WITNESS)
	mkdir -p $(WITNESS_DIR)
	sed -f $< rtl/task_user.sv | sed 's/^module task_user$$/module task_user_mutant/' > $(WITNESS_DIR)/task_user_mutant.sv
	! cmp -s rtl/task_user.sv $(WITNESS_DIR)/task_user_mutant.sv
	$(WITNESS_INPUTS) $(WITNESS) $(WITNESS_DIR)/frames.hex $(WITNESS_PORTS)
	$(BENCH_SIM) -j 1 --top-module task_user_witness_tb -Mdir $(WITNESS_DIR)/obj \
	    $(USER_FILES) $(WITNESS_DIR)/task_user_mutant.sv tb/mutants/task_user_witness_tb.sv > $(WITNESS_DIR)/build.log 2>&1
	$(WITNESS_DIR)/obj/Vtask_user_witness_tb +witness=$(WITNESS_DIR)/frames.hex | tee $(WITNESS_DIR)/run.log
	grep -q "^WITNESS PARTS" $(WITNESS_DIR)/run.log

.PHONY: mutant-prove-104 mutant-prove-104-bad

# Mutant 104 proved: invariants of task_solve inside its lanes, by induction
# with the open property checker, where the equivalence check gave no answer.
# The bad cases: a fired park kept valid must be refused, and a claim that
# the forward pass is never reached must fail from reset.
PROOF_FILES = $(SOLVE_FILES) tb/mutants/lane_echo.sv tb/mutants/task_solve_env.sv tb/mutants/task_solve_proof.sv

mutant-prove-104: tb/mutants/task_solve_parks.svh $(PROOF_FILES)
	$(call solve_proof,rtl/task_solve.sv,$(MUTANT_DIR)/prove_104)
	grep -q "DONE (PASS" $(MUTANT_DIR)/prove_104/sby.log

mutant-prove-104-bad: tests/cases/mutants/104_prove_bad.sed tb/mutants/task_solve_parks.svh $(PROOF_FILES)
	mkdir -p $(MUTANT_DIR)/prove_104_bad
	sed -f $< rtl/task_solve.sv > $(MUTANT_DIR)/prove_104_bad/source.sv
	! cmp -s rtl/task_solve.sv $(MUTANT_DIR)/prove_104_bad/source.sv
	$(call solve_proof,$(MUTANT_DIR)/prove_104_bad/source.sv,$(MUTANT_DIR)/prove_104_bad)
	! grep -q "DONE (PASS" $(MUTANT_DIR)/prove_104_bad/sby.log
	grep -q "failed assertion" $(MUTANT_DIR)/prove_104_bad/sby.log
	$(call solve_proof,rtl/task_solve.sv,$(MUTANT_DIR)/prove_104_reach,-D REACH_FORWARD)
	grep -q "returned FAIL for basecase" $(MUTANT_DIR)/prove_104_reach/sby.log

# Arguments: task_solve source, work folder, more defines
define solve_proof
	mkdir -p $(2)
	sed 's/^endmodule/`include "task_solve_parks.svh"\nendmodule/' $(1) > $(2)/task_solve.sv
	printf '%s\n' '[options]' 'mode prove' 'depth 12' '[engines]' 'smtbmc yices' '[script]' \
	    'read_slang -D FORMAL $(3) -I $(CURDIR)/tb/mutants --top task_solve_proof $(addprefix $(CURDIR)/,$(filter-out rtl/task_solve.sv,$(PROOF_FILES))) $(abspath $(2))/task_solve.sv' \
	    'prep -top task_solve_proof' 'async2sync' > $(2)/parks.sby
	cd $(2) && sby -f parks.sby > sby.log 2>&1 || true
	grep "summary\|DONE" $(2)/sby.log | tail -n 4
endef

.PHONY: mutant-sim-94 mutant-sim-94-bad mutant-sim-104 mutant-sim-104-bad

# The module and its mutated copy side by side on lanes that answer their
# own operations, every configuration value in turn and random timing. The
# bad cases are mutants that these lanes do reach.
SOLVE_FILES := rtl/bfjd_pkg.sv rtl/booth_encoder.sv rtl/booth_product.sv rtl/carry_save_adder.sv rtl/csa_tree.sv \
               rtl/pivot_multiplier.sv rtl/task_solve.sv

mutant-sim-94: tests/cases/mutants/94.sed
	$(call mutant_sim,$<,task_user,$(USER_FILES),$(MUTANT_DIR)/sim_94)
	grep -q "^MUTANT PASS" $(MUTANT_DIR)/sim_94/run.log

mutant-sim-94-bad: tests/cases/mutants/94_bad.sed
	$(call mutant_sim,$<,task_user,$(USER_FILES),$(MUTANT_DIR)/sim_94_bad)
	grep -q "^MUTANT FAIL" $(MUTANT_DIR)/sim_94_bad/run.log

mutant-sim-104: tests/cases/mutants/104.sed
	$(call mutant_sim,$<,task_solve,$(SOLVE_FILES),$(MUTANT_DIR)/sim_104)
	grep -q "^MUTANT PASS" $(MUTANT_DIR)/sim_104/run.log

mutant-sim-104-bad: tests/cases/mutants/104_bad.sed
	$(call mutant_sim,$<,task_solve,$(SOLVE_FILES),$(MUTANT_DIR)/sim_104_bad)
	grep -q "^MUTANT FAIL" $(MUTANT_DIR)/sim_104_bad/run.log

# Arguments: mutant's sed script, module, its files, work folder
define mutant_sim
	mkdir -p $(4)
	sed -f $(1) rtl/$(2).sv | sed 's/^module $(2)$$/module $(2)_mutant/' > $(4)/$(2)_mutant.sv
	! cmp -s rtl/$(2).sv $(4)/$(2)_mutant.sv
	$(BENCH_SIM) -j 2 --top-module $(2)_mutant_tb -Mdir $(4)/obj \
	    $(3) $(4)/$(2)_mutant.sv tb/mutants/lane_echo.sv tb/mutants/$(2)_mutant_tb.sv > $(4)/build.log 2>&1
	$(4)/obj/V$(2)_mutant_tb > $(4)/run.log 2>&1 || true
	grep -v "^-" $(4)/run.log
endef

.PHONY: mutant-proof-bad mutant-witness-94 mutant-sweep-110 mutant-sweep-110-bad

# The pivot is a pipeline without feedback, so r follows from d alone. Mutant
# 110 acts only for d below 2^10, and the sweep compares every such d, and
# random d above, with the design. The bad case is a mutant that changes r.
PIVOT_FILES := rtl/booth_encoder.sv rtl/booth_product.sv rtl/carry_save_adder.sv rtl/csa_tree.sv \
               rtl/pivot_seed.sv rtl/pivot.sv

mutant-sweep-110: tests/cases/mutants/110.sed
	$(call pivot_sweep,$<,$(MUTANT_DIR)/sweep_110)
	grep -q "^BENCH PASS" $(MUTANT_DIR)/sweep_110/run.log
	tail -3 $(MUTANT_DIR)/sweep_110/run.log

mutant-sweep-110-bad: tests/cases/mutants/110_bad.sed
	$(call pivot_sweep,$<,$(MUTANT_DIR)/sweep_110_bad)
	grep -q "^BENCH FAIL" $(MUTANT_DIR)/sweep_110_bad/run.log
	tail -2 $(MUTANT_DIR)/sweep_110_bad/run.log

# Arguments: mutant's sed script, work folder
define pivot_sweep
	mkdir -p $(2)
	sed -f $(1) rtl/pivot.sv | sed 's/^module pivot (/module pivot_mutated (/' > $(2)/pivot_mutated.sv
	! cmp -s rtl/pivot.sv $(2)/pivot_mutated.sv
	$(BENCH_SIM) -j 2 --top-module pivot_mutant_tb -Mdir $(2)/obj \
	    $(PIVOT_FILES) $(2)/pivot_mutated.sv tb/unit/pivot/mutant_tb.sv > $(2)/build.log 2>&1
	$(2)/obj/Vpivot_mutant_tb > $(2)/run.log 2>&1 || true
endef

mutant-equiv-%: tests/cases/mutants/%.sed $(RTL_FILES)
	mkdir -p $(MUTANT_DIR)/$*/mutated
	sed -f $< rtl/$(MUTANT_FILE_$*) > $(MUTANT_DIR)/$*/mutated/$(MUTANT_FILE_$*)
	! cmp -s rtl/$(MUTANT_FILE_$*) $(MUTANT_DIR)/$*/mutated/$(MUTANT_FILE_$*)
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" PARAMETERS="$(MUTANT_PARAM_$*)" BUDGET_S=$(MUTANT_BUDGET_S) \
	    $(MUTANT_EQUIV) $(MUTANT_DIR)/$* $(MUTANT_TOP_$*) $(MUTANT_DIR)/$*/mutated/$(MUTANT_FILE_$*) $(RTL_FILES)

# ==============================================================================
# Continuous integration
# ==============================================================================

# CI runs four independent chains side by side, each writing its own
# folders: sign-off's function checks of the base and of both revisions of
# release 1.1, the early sign-off of those revisions, the layout flow through
# placement with the checks that read it, and the benches of the units and of
# the patched revisions. THREADS is shared out among them, and the revisions'
# mutant runs, which take longest, get the most.
CI_THREADS      = $(shell echo $$(( $(THREADS) > 5 ? $(THREADS) - 2 : 3 )))
CHAIN_THREADS   = $(shell echo $$(( $(THREADS) > 5 ? $(THREADS) / 2 : 2 )))
UNIT_JOBS       = 2
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-function-base ci-function-fix ci-function-eco-fix ci-early early-fix early-eco-fix \
        ci-layout ci-benches ci-units ci-stall

# The revisions' source trees are written once, before the chains that read
# them start, and no chain writes them again.
ci:
	python3 -m pytest -q model
	$(MAKE) fix-src eco-fix-src
	$(MAKE) -j 4 --output-sync=target ci-function ci-early ci-layout ci-benches

# Function checks
ci-function:
	$(MAKE) -j 3 ci-function-base ci-function-fix ci-function-eco-fix

# The base's mutants are left to the revisions, whose runs draw the same
# mutants but for the lines that their patches replace.
ci-function-base:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage -j $(CHAIN_THREADS) \
	    --out $(BUILD_DIR)/signoff-function

ci-function-fix:
	signoff run signoff/$(DESIGN)_fix.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) --out build/signoff-fix-function

ci-function-eco-fix:
	signoff run signoff/$(DESIGN)_eco_fix.toml --only $(FUNCTION_CHECKS) -j $(CI_THREADS) \
	    --out build/signoff-eco-fix-function

# Early sign-off of the 1.1 revisions
ci-early:
	$(MAKE) early-fix
	$(MAKE) early-eco-fix

# CI does not lay out the revisions, so their early sign-off reads the
# synthesized netlist. Run fix-src or eco-fix-src first.
early-fix: fix-synth
	signoff run signoff/$(DESIGN)_fix.toml --early $(FIX_DIR)/synth/$(DESIGN).v -j $(CHAIN_THREADS) \
	    --out build/signoff-fix-early

early-eco-fix: eco-fix-synth
	signoff run signoff/$(DESIGN)_eco_fix.toml --early $(ECO_FIX_DIR)/synth/$(DESIGN).v -j $(CHAIN_THREADS) \
	    --out build/signoff-eco-fix-early

# Layout and its checks
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) power-sources
	$(MAKE) power-sources-bad
	$(MAKE) clock-skew-bad
	$(MAKE) diagonal-slack-bad
	$(MAKE) operand-slack-bad
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) eco-layout-bad

# Unit and revision benches
ci-benches:
	$(MAKE) -j 3 ci-units ci-eco ci-stall THREADS=$(CHAIN_THREADS)

ci-units:
	$(MAKE) -j $(UNIT_JOBS) unit unit-index-bad bench-load-bad
	$(MAKE) -o fix-src -o eco-fix-src unit-slot-timing unit-slot-timing-bad

ci-stall:
	$(MAKE) -j 2 -o fix-src -o eco-fix-src bench-stall bench-stall-eco-fix
	$(MAKE) late-sweep-bad

FORCE:

# ==============================================================================
# Clock tree, routing and the final layout
# ==============================================================================

.PHONY: cts grt route final signoff clock-skew clock-skew-bad diagonal-slack diagonal-slack-bad noise-start-slack \
        eco-operand-slack operand-slack-bad

CELL_GDS   := $(PDK_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS  := $(SRAMS:%=$(PDK_LIBS)/sky130_sram_macros/gds/%.gds)
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
LATE_FLOW  := $(SETTINGS) flow/timing_reports.tcl flow/settings/cts.tcl $(SDC_FILES) $(MACRO_LIBS)

cts:   $(BUILD_DIR)/cts/$(DESIGN).odb
grt:   $(BUILD_DIR)/grt/$(DESIGN).odb
route: $(BUILD_DIR)/route/$(DESIGN).odb
final: $(BUILD_DIR)/final/$(DESIGN).gds

$(BUILD_DIR)/cts/inputs.sha: $(BUILD_DIR)/place/$(DESIGN).odb flow/cts.tcl flow/settings/place.tcl \
                             $(LATE_FLOW) FORCE
	$(stamp)

$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/cts/inputs.sha
	$(call layout_stage,flow/cts.tcl,$(@D),$(BUILD_DIR)/place/$(DESIGN).odb)
	@cat $(@D)/slack.rpt $(@D)/clock_arrivals.rpt

$(BUILD_DIR)/grt/inputs.sha: $(BUILD_DIR)/cts/$(DESIGN).odb flow/global_route.tcl flow/settings/route.tcl \
                             $(LATE_FLOW) FORCE
	$(stamp)

$(BUILD_DIR)/grt/$(DESIGN).odb: $(BUILD_DIR)/grt/inputs.sha
	$(call layout_stage,flow/global_route.tcl,$(@D),$(BUILD_DIR)/cts/$(DESIGN).odb)
	@cat $(@D)/slack.rpt $(@D)/clock_arrivals.rpt

$(BUILD_DIR)/route/inputs.sha: $(BUILD_DIR)/grt/$(DESIGN).odb flow/route.tcl flow/settings/route.tcl \
                               $(LATE_FLOW) FORCE
	$(stamp)

$(BUILD_DIR)/route/$(DESIGN).odb: $(BUILD_DIR)/route/inputs.sha
	$(call layout_stage,flow/route.tcl,$(@D),$(BUILD_DIR)/grt/$(DESIGN).odb)
	@cat $(@D)/slack.rpt

$(BUILD_DIR)/final/inputs.sha: $(BUILD_DIR)/route/$(DESIGN).odb flow/finish.tcl flow/settings/finish.tcl \
                               flow/settings/power_grid.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD_DIR)/final/$(DESIGN).odb: $(BUILD_DIR)/final/inputs.sha
	$(call layout_stage,flow/finish.tcl,$(@D),$(BUILD_DIR)/route/$(DESIGN).odb)

# The GDS is streamed from the final DEF with the kit's and the macros' cell
# layouts, and the port pins get drawn metal.
$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/final/$(DESIGN).odb flow/stream_gds.py $(MACRO_LEFS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py \
	    -rd def=$(BUILD_DIR)/final/$(DESIGN).def -rd out=$@ -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	    > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

# ==============================================================================
# Hand-off views
# ==============================================================================

.PHONY: views views-eco1 views-eco views-commit

HANDOFF_DIR     := $(BUILD_DIR)/handoff
VIEW_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES      := func shift
COMMITTED_VIEWS := $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib) $(VIEW_MODES:%=$(DESIGN)_%.sdc)

# Arguments: view, variables, final folder, hand-off folder
define view_session
	STAGE_DIR=$(4) START_DB=$(3)/$(DESIGN).odb SPEF=$(4)/$(DESIGN).spef $(2) \
	    $(PNR) $(PNR_LOG) $(4)/$(1).log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(4)/$(1).log; exit 1; }
endef

# The abstract, parasitics, one timing model a corner and the constraints of
# each mode, each from a session of its own, with the final netlist and GDS.
# Arguments: final folder, hand-off folder
define handoff_views
	@mkdir -p $(2)
	$(call view_session,lef,VIEW=lef,$(1),$(2))
	$(call view_session,spef,VIEW=spef,$(1),$(2))
	$(call view_session,lib_ss,VIEW=lib CORNER=ss_100C_1v60,$(1),$(2))
	$(call view_session,lib_tt,VIEW=lib CORNER=tt_025C_1v80,$(1),$(2))
	$(call view_session,lib_ff,VIEW=lib CORNER=ff_n40C_1v95,$(1),$(2))
	$(call view_session,sdc_func,VIEW=sdc MODE=func,$(1),$(2))
	$(call view_session,sdc_shift,VIEW=sdc MODE=shift,$(1),$(2))
	sed -i -E '1s/generated-by: [^*]*[^ *]/generated by make views from the final layout/' \
	    $(COMMITTED_VIEWS:%=$(2)/%)
	cp $(1)/$(DESIGN).v $(1)/$(DESIGN).gds $(2)/
	@ls $(2)
endef

views: $(BUILD_DIR)/final/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	$(call handoff_views,$(BUILD_DIR)/final,$(HANDOFF_DIR))

# The revisions' views, from their final layouts
views-eco1: build/eco1/final/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	$(call handoff_views,build/eco1/final,build/eco1/handoff)

views-eco: build/eco/final/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	$(call handoff_views,build/eco/final,build/eco/handoff)

# The abstract, models and constraints are committed in views/ (the base) and
# views/eco1/ and views/eco/ (the revisions), and sign-off compares them with
# the ones just built.
views-commit: views views-eco1 views-eco
	mkdir -p views/eco1 views/eco
	cp $(COMMITTED_VIEWS:%=$(HANDOFF_DIR)/%) views/
	cp $(COMMITTED_VIEWS:%=build/eco1/handoff/%) views/eco1/
	cp $(COMMITTED_VIEWS:%=build/eco/handoff/%) views/eco/

# Register clock skew of core_clk against 0.7 ns at both corners
clock-skew: $(BUILD_DIR)/route/$(DESIGN).odb
	python3 scripts/clock_skew.py $(BUILD_DIR)/route/clock_arrivals.rpt --clock core_clk --limit-ns 0.7

# A report whose earliest register arrives 0.4 ns sooner must fail.
clock-skew-bad:
	! python3 scripts/clock_skew.py tests/cases/clock_arrivals_bad.rpt --clock core_clk --limit-ns 0.7

# The stage that loads the diagonal accumulator keeps 3 ns of setup slack at ss.
diagonal-slack: $(BUILD_DIR)/route/$(DESIGN).odb flow/diagonal_slack.tcl
	@mkdir -p $(BUILD_DIR)/diagonal
	STAGE_DIR=$(BUILD_DIR)/diagonal START_DB=$(BUILD_DIR)/route/$(DESIGN).odb SPEF=$(BUILD_DIR)/route/$(DESIGN).spef \
	    $(PNR) $(PNR_LOG) $(BUILD_DIR)/diagonal/run.log flow/diagonal_slack.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/diagonal/run.log; exit 1; }
	python3 scripts/diagonal_slack.py $(BUILD_DIR)/diagonal/diagonal_load.rpt --min-ns 3.0

# Setup slack at the lanes' operand bits that ECO 2 extends, read on the base
noise-start-slack: $(BUILD_DIR)/route/$(DESIGN).odb flow/noise_start_slack.tcl
	@mkdir -p $(BUILD_DIR)/noise_start
	STAGE_DIR=$(BUILD_DIR)/noise_start START_DB=$(BUILD_DIR)/route/$(DESIGN).odb SPEF=$(BUILD_DIR)/route/$(DESIGN).spef \
	    $(PNR) $(PNR_LOG) $(BUILD_DIR)/noise_start/run.log flow/noise_start_slack.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/noise_start/run.log; exit 1; }
	cat $(BUILD_DIR)/noise_start/noise_start.rpt

# A report of 2.95 ns must fail.
diagonal-slack-bad:
	! python3 scripts/diagonal_slack.py tests/cases/diagonal_load_bad.rpt --min-ns 3.0

# With the second change the diagonal's term joins at the lanes' accumulator
# operand, and the output of each inserted gate keeps 1.1 ns of setup slack at
# ss. A miss whose key (revision/lane_operand) stands in signoff/pending is
# reported as open and does not stop the flow. Argument: revision folder
define operand_slack
	@mkdir -p $(1)/lane_operand
	STAGE_DIR=$(1)/lane_operand START_DB=$(1)/final/$(DESIGN).odb SPEF=$(1)/final/$(DESIGN).spef \
	    $(PNR) $(PNR_LOG) $(1)/lane_operand/run.log flow/noise_start_slack.tcl > /dev/null 2>&1 \
	    || { tail -20 $(1)/lane_operand/run.log; exit 1; }
	python3 scripts/diagonal_slack.py $(1)/lane_operand/lane_operand.rpt --stage "lane operand" \
	    --pins 24 --inserted 24 --min-ns 1.1 --pending signoff/pending --key $(DESIGN)_$(notdir $(1))/lane_operand
endef

eco-operand-slack: build/eco/final/$(DESIGN).odb flow/noise_start_slack.tcl
	$(call operand_slack,build/eco)

# A report whose worst inserted gate has 1.05 ns must fail.
operand-slack-bad:
	! python3 scripts/diagonal_slack.py tests/cases/lane_operand_bad.rpt --stage "lane operand" \
	    --pins 24 --inserted 24 --min-ns 1.1

# ==============================================================================
# Sign-off of the base and both revisions
# ==============================================================================

.PHONY: signoff signoff-base signoff-eco1 signoff-eco base-checks eco1-checks eco-checks \
        signoff-run-base signoff-run-eco1 signoff-run-eco

# A whole sign-off run took up to 23 GB of the machine's 48, so the runs go
# one after another unless SIGNOFF_JOBS allows more side by side.
SIGNOFF_THREADS ?= 12
SIGNOFF_JOBS    ?= 1

# All five layouts from a clean build, then the own checks and sign-off runs
# of the two hand-off revisions of release 1.1. The targets below keep the
# configurations of release 1.0.
signoff:
	rm -rf $(BUILD_DIR) build/eco1 build/eco build/fix build/eco_fix build/signoff-fix build/signoff-eco-fix
	$(MAKE) final eco1 eco
	$(MAKE) fix-checks
	$(MAKE) eco-fix-checks
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-run-fix signoff-run-eco-fix

# One revision alone, with its own checks
signoff-base:
	rm -rf $(BUILD_DIR) build/signoff
	$(MAKE) base-checks
	$(MAKE) signoff-run-base

signoff-eco1: final
	rm -rf build/eco1 build/signoff-eco1
	$(MAKE) eco1-checks
	$(MAKE) signoff-run-eco1

signoff-eco: eco1
	rm -rf build/eco build/signoff-eco
	$(MAKE) eco-checks
	$(MAKE) signoff-run-eco

# The Cholesky task's load of the diagonal keeps 3 ns in the revisions
# without the second change. Argument: revision folder
define diagonal_slack
	@mkdir -p $(1)/diagonal
	STAGE_DIR=$(1)/diagonal START_DB=$(1)/final/$(DESIGN).odb SPEF=$(1)/final/$(DESIGN).spef \
	    $(PNR) $(PNR_LOG) $(1)/diagonal/run.log flow/diagonal_slack.tcl > /dev/null 2>&1 \
	    || { tail -20 $(1)/diagonal/run.log; exit 1; }
	python3 scripts/diagonal_slack.py $(1)/diagonal/diagonal_load.rpt --min-ns 3.0
endef

# Checks of a revision's final layout and netlist: core_clk skew, the slack
# of the diagonal load, a shift through every chain and the four-state run of
# its RTL. Arguments: revision folder, chain list, design file, and operand
# for a revision with the second change, whose diagonal load is the lanes'
# operand
define revision_checks
	python3 scripts/clock_skew.py $(1)/final/clock_arrivals.rpt --clock core_clk --limit-ns 0.7
	$(if $(filter operand,$(4)),$(call operand_slack,$(1)),$(call diagonal_slack,$(1)))
	python3 scripts/scan_shift.py --netlist $(1)/final/$(DESIGN).v --chains $(2) \
	    --liberty $(TYPICAL_LIB) $(MODEL_ARGS) --work $(1)/scan_shift_final \
	    --run "$(call SIM_RUN,$(1)/scan_shift_final/files.f,scan_shift_tb,1)"
	python3 scripts/four_state.py --design $(3) --liberty $(TYPICAL_LIB) $(MODEL_ARGS) \
	    --work $(1)/four_state --run "$(call SIM_RUN,$(1)/four_state/files.f,four_state_tb,1)"
endef

base-checks: final
	$(MAKE) power-sources
	$(MAKE) clock-skew
	$(MAKE) clock-skew-bad
	$(MAKE) diagonal-slack
	$(MAKE) diagonal-slack-bad
	$(MAKE) scan-shift
	$(MAKE) four-state
	$(MAKE) views

eco1-checks: eco1-src
	$(MAKE) eco1 eco1-layout eco1-equiv
	$(call revision_checks,build/eco1,$(BUILD_DIR)/place/scan_chains.txt,$(ECO1_SRC)/design.json)
	$(MAKE) views-eco1

eco-checks: eco-src
	$(MAKE) eco eco-layout eco-equiv
	$(call revision_checks,build/eco,build/eco/final/scan_chains.txt,$(ECO_SRC)/design.json,operand)
	$(MAKE) views-eco

signoff-run-base:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out build/signoff $(RECORD)

signoff-run-eco1:
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_THREADS) --out build/signoff-eco1 $(RECORD)

signoff-run-eco:
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_THREADS) --out build/signoff-eco $(RECORD)

# ==============================================================================
# Scan shift and four-state simulations
# ==============================================================================

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

SIM_THREADS ?= 2
TYPICAL_LIB := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MODEL_ARGS  := $(SRAMS:%=--model models/%.v)
SCAN_ARGS    = --netlist $(BUILD_DIR)/place/$(DESIGN).v --chains $(BUILD_DIR)/place/scan_chains.txt \
               --liberty $(TYPICAL_LIB) $(MODEL_ARGS)

scan-shift: $(BUILD_DIR)/place/$(DESIGN).odb
	python3 scripts/scan_shift.py $(SCAN_ARGS) --work $(BUILD_DIR)/scan_shift \
	    --run "$(call SIM_RUN,$(BUILD_DIR)/scan_shift/files.f,scan_shift_tb,1)"

# A copy of the placed netlist with two links of one chain exchanged must fail.
scan-shift-bad: $(BUILD_DIR)/place/$(DESIGN).odb
	! python3 scripts/scan_shift.py $(SCAN_ARGS) --work $(BUILD_DIR)/scan_shift_bad \
	    --swap-links tests/cases/scan_links_swapped.txt \
	    --run "$(call SIM_RUN,$(BUILD_DIR)/scan_shift_bad/files.f,scan_shift_tb,1)"

four-state:
	python3 scripts/four_state.py --liberty $(TYPICAL_LIB) $(MODEL_ARGS) --work $(BUILD_DIR)/four_state \
	    --run "$(call SIM_RUN,$(BUILD_DIR)/four_state/files.f,four_state_tb,1)"

# The AXI4-Lite slave with its write response left without reset must fail.
four-state-bad:
	! python3 scripts/four_state.py --liberty $(TYPICAL_LIB) $(MODEL_ARGS) --work $(BUILD_DIR)/four_state_bad \
	    --replace tests/cases/four_state_bad/axil_regs.sv \
	    --run "$(call SIM_RUN,$(BUILD_DIR)/four_state_bad/files.f,four_state_tb,1)"

# ==============================================================================
# Late changes: patched copies of the sources
# ==============================================================================

.PHONY: eco1-src eco-src fix-src eco-fix-src eco1-bench eco-bench eco1-ties eco-detector noise-start-bad noise-flag-bad pivot-bound-bad \
        noise-copy-bad eco-cases-same ci-eco

ECO1_SRC := build/eco1/src
ECO_SRC  := build/eco/src

# Arguments: copy, patches in order. The copy holds every tracked source but
# the patches, the run records and the hand-off views. A patch must apply
# exactly, with no fuzz.
define eco_tree
	rm -rf $(1)
	mkdir -p $(1)
	git ls-files -z -- . ':!eco' ':!runs' ':!views' | tar --null -T - -cf - | tar -xf - -C $(1)
	for patch in $(2); do patch -p1 -s --batch -F0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(1)
endef

eco1-src:
	$(call eco_tree,$(ECO1_SRC),eco/eco1.patch)

eco-src:
	$(call eco_tree,$(ECO_SRC),eco/eco1.patch eco/eco2.patch)

# Release 1.1: the stall fix on the base and on both changes
FIX_SRC     := build/fix/src
ECO_FIX_SRC := build/eco_fix/src

fix-src:
	$(call eco_tree,$(FIX_SRC),eco/fix.patch eco/repair.patch)

eco-fix-src:
	$(call eco_tree,$(ECO_FIX_SRC),eco/eco1.patch eco/eco2.patch eco/fix.patch eco/repair.patch)

# The slot-timing unit bench runs on both delivered revisions, and must fail
# on the stall fix without the slot-timing repair, on the cases that the
# repair mends.
SLOT_TIMING     := build/unit_slot_timing
SLOT_TIMING_BAD := $(SLOT_TIMING)/bad

.PHONY: unit-slot-timing unit-slot-timing-bad

unit-slot-timing: fix-src eco-fix-src
	BUILD_DIR=$(abspath $(SLOT_TIMING)/fix) tb/unit/slot_timing/run.sh $(FIX_SRC)
	BUILD_DIR=$(abspath $(SLOT_TIMING)/eco_fix) tb/unit/slot_timing/run.sh $(ECO_FIX_SRC)

unit-slot-timing-bad:
	$(call eco_tree,$(SLOT_TIMING_BAD)/src,eco/fix.patch)
	! BUILD_DIR=$(abspath $(SLOT_TIMING_BAD)/bench) tb/unit/slot_timing/run.sh $(SLOT_TIMING_BAD)/src \
	    > $(SLOT_TIMING_BAD)/bench.log
	grep -q '^CHECKS' $(SLOT_TIMING_BAD)/bench.log
	grep -q '^case a slot 2 DF2: .*: FAIL$$' $(SLOT_TIMING_BAD)/bench.log
	grep -q '^case 2 T+1 slot 3 DF1: .*: FAIL$$' $(SLOT_TIMING_BAD)/bench.log
	grep -q '^case 3 N=1 slot 2 idles: .*: FAIL$$' $(SLOT_TIMING_BAD)/bench.log

# A revision's committed configuration is used where it exists. Otherwise
# the bench checks run from the base configuration with the revision's
# limits and design file.
ECO1_CONFIG = $(or $(wildcard signoff/bfjd_eco1.toml),build/eco1/bfjd_eco1.toml)
ECO_CONFIG  = $(or $(wildcard signoff/bfjd_eco.toml),build/eco/bfjd_eco.toml)

build/eco1/bfjd_eco1.toml build/eco/bfjd_eco.toml: signoff/bfjd.toml FORCE
	@mkdir -p $(@D)
	sed -e 's#signoff/bfjd.limits.toml#signoff/$(basename $(@F)).limits.toml#' \
	    -e 's#^design *=.*#design  = "$(@D)/src/design.json"#' $< > $@

eco1-bench: eco1-src $(ECO1_CONFIG)
	signoff run $(ECO1_CONFIG) --only design,bench -j $(THREADS) --out build/signoff-eco1-bench

eco-bench: eco-src $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) --only design,bench -j $(THREADS) --out build/signoff-eco-bench

# Directed ties of the combiner on the first revision's rounder
eco1-ties: eco1-src
	$(MAKE) -C $(ECO1_SRC)/tb/unit/combiner run
	$(MAKE) -C $(ECO1_SRC)/tb/unit/combiner ties-bad

# The Gram unit bench with its noise cases, and the Cholesky unit bench, on
# the revision with both changes, at 4 lanes and at the block's 3
eco-detector: eco-src
	cd $(ECO_SRC)/tb/unit/detector && BUILD_DIR=$(abspath build/eco/unit/detector) ./run.sh gram_tb cholesky_tb
	cd $(ECO_SRC)/tb/unit/detector && LANES=3 BUILD_DIR=$(abspath build/eco/unit/detector) ./run.sh gram_tb cholesky_tb

# Lanes whose sums start from zero must fail the Gram unit bench on a noise
# case with six users on 3 lanes, whose diagonals lie in both column groups.
noise-start-bad: eco-src
	rm -rf build/eco/noise_start
	mkdir -p build/eco/noise_start
	cp -r $(ECO_SRC)/rtl build/eco/noise_start/rtl
	sed -i "s/^\( *assign start_re = \).*/\1'0;/" build/eco/noise_start/rtl/lane.sv
	grep -q "assign start_re = '0;" build/eco/noise_start/rtl/lane.sv
	! (cd $(ECO_SRC)/tb/unit/detector && LANES=3 RTL_DIR=$(abspath build/eco/noise_start/rtl) \
	    BUILD_DIR=$(abspath build/eco/noise_start/bench) ./run.sh gram_tb)
	grep -l "FAIL" build/eco/noise_start/bench/lanes3/gram_tb.k6n*.log

# A diagonal flag that stays set once the Gram has run must fire both
# assertions that guard the flags: at the Gram's done, and when the next task
# issues to its lane. The run goes on past the first error to see both.
NOISE_FLAG_DIR = build/eco/noise_flag

noise-flag-bad: eco-src
	rm -rf $(NOISE_FLAG_DIR)
	mkdir -p $(NOISE_FLAG_DIR)
	cp -r $(ECO_SRC)/rtl $(NOISE_FLAG_DIR)/rtl
	sed -i "s/^\( *diagonal_lane\[l\] <= \).*/\11'b1;/" $(NOISE_FLAG_DIR)/rtl/task_gram.sv
	grep -q "diagonal_lane\[l\] <= 1'b1;" $(NOISE_FLAG_DIR)/rtl/task_gram.sv
	$(BENCH_SIM) -j $(THREADS) --assert --top-module bfjd_tb \
	    -Mdir $(NOISE_FLAG_DIR)/obj models/*.v tb/unit/integration/sky130_fd_sc_hd__sdlclkp_4.v \
	    $(subst $(ECO_SRC)/rtl,$(NOISE_FLAG_DIR)/rtl,$(shell python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')) \
	    > $(NOISE_FLAG_DIR)/build.log 2>&1
	! $(NOISE_FLAG_DIR)/obj/Vbfjd_tb +test=first_cycle +cases=$(ECO_SRC)/tests/cases +verilator+error+limit+2 \
	    > $(NOISE_FLAG_DIR)/run.log 2>&1
	grep -q "Gram done with diagonal flags .* set" $(NOISE_FLAG_DIR)/run.log
	grep -q "takes another task's operation while it holds a Gram diagonal" $(NOISE_FLAG_DIR)/run.log

# Two more registers in the pivot unit must break the bench's bound of 8
# cycles on the pivot path.
pivot-bound-bad: eco-src
	rm -rf build/eco/pivot_late
	mkdir -p build/eco/pivot_late
	cp -r $(ECO_SRC)/rtl build/eco/pivot_late/rtl
	sed -i -e 's/^\( *\)out_valid <= valid_4;/\1valid_5   <= valid_4;\n\1valid_6   <= valid_5;\n\1out_valid <= valid_6;/' \
	    -e 's/^\( *\)logic *valid_4;/&\n\1logic valid_5;\n\1logic valid_6;/' build/eco/pivot_late/rtl/pivot.sv
	grep -q "out_valid <= valid_6;" build/eco/pivot_late/rtl/pivot.sv
	! (cd $(ECO_SRC)/tb/unit/detector && RTL_DIR=$(abspath build/eco/pivot_late/rtl) \
	    BUILD_DIR=$(abspath build/eco/pivot_late/bench) ./run.sh cholesky_tb)
	grep -l "pivot path of column" build/eco/pivot_late/bench/lanes4/*.log

# The sequencer's unit bench with stub Grams of 40,000 cycles runs a Gram
# across a slot start, so the assertion that guards the noise-variance copy
# must fire.
noise-copy-bad: eco-src
	cd $(ECO_SRC)/tb/unit/integration && QUICK=1 BUILD_DIR=$(abspath build/eco/noise_copy) ./run.sh sequencer_tb
	! build/eco/noise_copy/sequencer_tb/Vsequencer_tb +gram_cycles=40000 > build/eco/noise_copy/long_gram.log 2>&1
	grep -q "noise variance copied while the Gram" build/eco/noise_copy/long_gram.log

# With the noise variance at 0 the model of both changes gives every case of
# the first change bit for bit.
eco-cases-same: eco1-src eco-src
	rm -rf build/eco/cases_check
	python3 $(ECO_SRC)/tests/cases/generate.py --out build/eco/cases_check > /dev/null
	for case in $$(cd $(ECO1_SRC)/tests/cases && ls */sizes.hex | xargs -n1 dirname); do \
	    diff -r -q $(ECO1_SRC)/tests/cases/$$case build/eco/cases_check/$$case || exit 1; \
	    diff -r -q $(ECO1_SRC)/tests/cases/$$case $(ECO_SRC)/tests/cases/$$case || exit 1; done
	@echo "every case of the first change is equal with both changes"

ci-eco: eco1-ties eco-detector noise-start-bad noise-flag-bad pivot-bound-bad noise-copy-bad eco-cases-same $(ECO_CONFIG)
	cd $(ECO_SRC) && python3 -m pytest -q model
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-eco-function

# ==============================================================================
# ECOs on the routed base
# ==============================================================================

.PHONY: eco1 eco eco1-synth eco-synth eco1-equiv eco-equiv eco1-layout eco-layout eco-layout-bad \
        eco-scan-shift

ECO1_DIR   := build/eco1
ECO_DIR    := build/eco
BASE_ROUTE := $(BUILD_DIR)/route/$(DESIGN)

# Patched source trees, each with its own design.json, made by the ECO
# targets of the RTL
ECO1_SRC   ?= $(ECO1_DIR)/src
ECO_SRC    ?= $(ECO_DIR)/src
SOURCE_FILES = $(if $(wildcard $(1)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))'))
ECO1_RTL    = $(call SOURCE_FILES,$(ECO1_SRC))
ECO_RTL     = $(call SOURCE_FILES,$(ECO_SRC))

ECO_FLOW   := flow/eco_edit.tcl flow/settings/route.tcl flow/settings/finish.tcl \
              flow/settings/power_grid.tcl flow/settings/eco.tcl $(LATE_FLOW)

# The routed stage writes its parasitics beside the database.
$(BASE_ROUTE).spef: $(BASE_ROUTE).odb ;

# Arguments: script, stage folder, start database, start parasitics
define eco_stage
	STAGE_DIR=$(2) START_DB=$(3) SPEF=$(4) PART_NETLIST=$(ECO_DIR)/part/eco2_diagonal.v \
	SCAN_CHAINS=$(BUILD_DIR)/place/scan_chains.txt $(PNR) $(PNR_LOG) $(2)/run.log $(1) \
	    > /dev/null 2>&1 || { tail -20 $(2)/run.log; exit 1; }
	@grep -E '^(added|moved|resized|removed) +[0-9]+$$' $(2)/changes.rpt
	@cat $(2)/slack.rpt
endef

# The same stream as the base's final GDS. Argument: final folder
define eco_gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py \
	    -rd def=$(1)/$(DESIGN).def -rd out=$(1)/$(DESIGN).gds -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	    > $(1)/stream.log 2>&1 || { tail -20 $(1)/stream.log; exit 1; }
	@tail -1 $(1)/stream.log
endef

eco1: $(ECO1_DIR)/final/$(DESIGN).gds
eco:  $(ECO_DIR)/final/$(DESIGN).gds

ifneq ($(BUILD_DIR),$(ECO1_DIR))
$(ECO1_DIR)/final/inputs.sha: $(BASE_ROUTE).odb $(BASE_ROUTE).spef flow/eco1.tcl $(ECO_FLOW) FORCE
	$(stamp)

$(ECO1_DIR)/final/$(DESIGN).odb: $(ECO1_DIR)/final/inputs.sha
	$(call eco_stage,flow/eco1.tcl,$(@D),$(BASE_ROUTE).odb,$(BASE_ROUTE).spef)

$(ECO1_DIR)/final/$(DESIGN).spef: $(ECO1_DIR)/final/$(DESIGN).odb ;

$(ECO1_DIR)/final/$(DESIGN).gds: $(ECO1_DIR)/final/$(DESIGN).odb flow/stream_gds.py $(MACRO_LEFS)
	$(call eco_gds,$(@D))
endif

# The next value of the ECO 2 diagonal flags is synthesized as a module of its own.
$(ECO_DIR)/part/inputs.sha: flow/eco2_diagonal.sv flow/eco2_diagonal.sdc tools/synth_part.tcl FORCE
	$(stamp)

$(ECO_DIR)/part/eco2_diagonal.v: $(ECO_DIR)/part/inputs.sha
	PART_TOP=eco2_diagonal PART_FILES=flow/eco2_diagonal.sv PART_SDC=flow/eco2_diagonal.sdc \
	PART_NETLIST=$@ SLOW_LIB=$(SLOW_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    $(SYNTH_PART) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep FLOW-040 $(@D)/synth.log

# ECO 2 starts from ECO 1's final database and its parasitics.
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/final/inputs.sha: $(ECO1_DIR)/final/$(DESIGN).odb $(ECO1_DIR)/final/$(DESIGN).spef \
                             $(ECO_DIR)/part/eco2_diagonal.v $(BUILD_DIR)/place/scan_chains.txt \
                             flow/eco2.tcl $(ECO_FLOW) FORCE
	$(stamp)

$(ECO_DIR)/final/$(DESIGN).odb: $(ECO_DIR)/final/inputs.sha
	$(call eco_stage,flow/eco2.tcl,$(@D),$(ECO1_DIR)/final/$(DESIGN).odb,$(ECO1_DIR)/final/$(DESIGN).spef)

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/final/$(DESIGN).odb flow/stream_gds.py $(MACRO_LEFS)
	$(call eco_gds,$(@D))
endif

$(BUILD_DIR)/place/scan_chains.txt: $(BUILD_DIR)/place/$(DESIGN).odb ;

# Synthesis of each patched source tree, for sign-off's equivalence and as
# the guide of the proof below
eco1-synth:
	$(MAKE) synth BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)"

eco-synth:
	$(MAKE) synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)"

# Each revision's final netlist against its patched RTL
eco1-equiv: $(ECO1_DIR)/final/$(DESIGN).odb eco1-synth
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(ECO1_RTL)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	CLOCK_PORTS="$(CLOCK_PORTS)" RESET_PORTS="$(RESET_PORTS)" \
	    $(EQUIV) $(ECO1_DIR)/final/$(DESIGN).v $(ECO1_DIR)/equiv $(ECO1_DIR)/synth/stages

eco-equiv: $(ECO_DIR)/final/$(DESIGN).odb eco-synth
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(ECO_RTL)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	CLOCK_PORTS="$(CLOCK_PORTS)" RESET_PORTS="$(RESET_PORTS)" \
	    $(EQUIV) $(ECO_DIR)/final/$(DESIGN).v $(ECO_DIR)/equiv $(ECO_DIR)/synth/stages

# Macros and supply shapes of each ECO result against its start
ECO_LAYOUT = python3 scripts/eco_layout.py --lef $(MACRO_LEFS) --

eco1-layout: $(ECO1_DIR)/final/$(DESIGN).odb
	$(ECO_LAYOUT) $(BASE_ROUTE).def $(ECO1_DIR)/final/$(DESIGN).def

eco-layout: $(ECO_DIR)/final/$(DESIGN).odb
	$(ECO_LAYOUT) $(ECO1_DIR)/final/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN).def

# The placed layout against a copy with one met4 strap moved must fail. The
# placed layout holds the macros and the grid, so this runs in CI too.
eco-layout-bad: $(BUILD_DIR)/place/$(DESIGN).odb
	! python3 scripts/eco_layout.py --lef $(MACRO_LEFS) --move tests/cases/eco_strap_moved.txt -- \
	    $(BUILD_DIR)/place/$(DESIGN).def $(BUILD_DIR)/place/$(DESIGN).def

# Every chain of ECO 2's final netlist, its new flops in place, shifted
eco-scan-shift: $(ECO_DIR)/final/$(DESIGN).odb
	python3 scripts/scan_shift.py --netlist $(ECO_DIR)/final/$(DESIGN).v \
	    --chains $(ECO_DIR)/final/scan_chains.txt --liberty $(TYPICAL_LIB) $(MODEL_ARGS) \
	    --work $(ECO_DIR)/scan_shift --run "$(call SIM_RUN,$(ECO_DIR)/scan_shift/files.f,scan_shift_tb,1)"

# ==============================================================================
# Stall fix on the routed base and on both ECOs
# ==============================================================================

.PHONY: fix eco-fix fix-synth eco-fix-synth fix-equiv eco-fix-equiv fix-layout eco-fix-layout \
        fix-checks eco-fix-checks views-fix views-eco-fix views-commit-fix eco-fix-clock-slew \
        fix-picture signoff-fix signoff-eco-fix signoff-run-fix signoff-run-eco-fix

FIX_DIR     := build/fix
ECO_FIX_DIR := build/eco_fix
FIX_RTL      = $(call SOURCE_FILES,$(FIX_SRC))
ECO_FIX_RTL  = $(call SOURCE_FILES,$(ECO_FIX_SRC))

# ECO 2 writes its parasitics, chain list and DEF beside its final database,
# as the routed base does.
$(ECO_DIR)/final/$(DESIGN).spef $(ECO_DIR)/final/scan_chains.txt $(ECO_DIR)/final/$(DESIGN).def: \
    $(ECO_DIR)/final/$(DESIGN).odb ;
$(BASE_ROUTE).def: $(BASE_ROUTE).odb ;

# Arguments: stage folder, start database, start parasitics, start chain list
define fix_stage
	STAGE_DIR=$(1) START_DB=$(2) SPEF=$(3) SCAN_CHAINS=$(4) \
	    $(PNR) $(PNR_LOG) $(1)/run.log flow/fix.tcl > /dev/null 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	@grep -E '^(added|moved|resized|removed) +[0-9]+$$' $(1)/changes.rpt
	@cat $(1)/slack.rpt
endef

fix:     $(FIX_DIR)/final/$(DESIGN).gds
eco-fix: $(ECO_FIX_DIR)/final/$(DESIGN).gds

# The slot-timing repair's gate logic is synthesized as a module of its own,
# the same for both revisions.
REPAIR_PART := build/repair/repair_slot.v
REPAIR_FLOW := flow/repair.tcl $(REPAIR_PART) $(ECO_FLOW)

build/repair/inputs.sha: flow/repair_slot.sv flow/repair_slot.sdc tools/synth_part.tcl FORCE
	$(stamp)

$(REPAIR_PART): build/repair/inputs.sha
	PART_TOP=repair_slot PART_FILES=flow/repair_slot.sv PART_SDC=flow/repair_slot.sdc \
	PART_NETLIST=$@ SLOW_LIB=$(SLOW_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    $(SYNTH_PART) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep FLOW-040 $(@D)/synth.log

# Arguments: stage folder, start database, start parasitics, start chain
# list, and the DEF of the layout that the revision's late change started
# from, against which its change report counts
define repair_stage
	STAGE_DIR=$(1) START_DB=$(2) SPEF=$(3) SCAN_CHAINS=$(4) FROZEN_DEF=$(5) PART_NETLIST=$(REPAIR_PART) \
	    $(PNR) $(PNR_LOG) $(1)/run.log flow/repair.tcl > /dev/null 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	@grep -E '^(added|moved|resized|removed) +[0-9]+$$' $(1)/changes.rpt
	@cat $(1)/slack.rpt
endef

# A synthesis of a patched tree runs make with BUILD_DIR set to the
# revision's folder, where these rules would repeat the base's.
ifneq ($(BUILD_DIR),$(FIX_DIR))
# On the base the stall fix starts where ECO 1 does, from the routed
# database, and the slot-timing repair writes the final layout.
$(FIX_DIR)/fix/inputs.sha: $(BASE_ROUTE).odb $(BASE_ROUTE).spef $(BUILD_DIR)/place/scan_chains.txt \
                           flow/fix.tcl $(ECO_FLOW) FORCE
	$(stamp)

$(FIX_DIR)/fix/$(DESIGN).odb: $(FIX_DIR)/fix/inputs.sha
	$(call fix_stage,$(@D),$(BASE_ROUTE).odb,$(BASE_ROUTE).spef,$(BUILD_DIR)/place/scan_chains.txt)

$(FIX_DIR)/fix/$(DESIGN).spef $(FIX_DIR)/fix/scan_chains.txt: $(FIX_DIR)/fix/$(DESIGN).odb ;

$(FIX_DIR)/final/inputs.sha: $(FIX_DIR)/fix/$(DESIGN).odb $(FIX_DIR)/fix/$(DESIGN).spef \
                             $(FIX_DIR)/fix/scan_chains.txt $(BASE_ROUTE).def $(REPAIR_FLOW) FORCE
	$(stamp)

$(FIX_DIR)/final/$(DESIGN).odb: $(FIX_DIR)/final/inputs.sha
	$(call repair_stage,$(@D),$(FIX_DIR)/fix/$(DESIGN).odb,$(FIX_DIR)/fix/$(DESIGN).spef,$(FIX_DIR)/fix/scan_chains.txt,$(BASE_ROUTE).def)

$(FIX_DIR)/final/$(DESIGN).gds: $(FIX_DIR)/final/$(DESIGN).odb flow/stream_gds.py $(MACRO_LEFS)
	$(call eco_gds,$(@D))
endif

# With both ECOs it starts from ECO 2's final database, the lane operand
# repair follows, and the slot-timing repair writes the final layout.
$(ECO_FIX_DIR)/fix/inputs.sha: $(ECO_DIR)/final/$(DESIGN).odb $(ECO_DIR)/final/$(DESIGN).spef \
                               $(ECO_DIR)/final/scan_chains.txt flow/fix.tcl $(ECO_FLOW) FORCE
	$(stamp)

$(ECO_FIX_DIR)/fix/$(DESIGN).odb: $(ECO_FIX_DIR)/fix/inputs.sha
	$(call fix_stage,$(@D),$(ECO_DIR)/final/$(DESIGN).odb,$(ECO_DIR)/final/$(DESIGN).spef,$(ECO_DIR)/final/scan_chains.txt)

$(ECO_FIX_DIR)/fix/$(DESIGN).spef $(ECO_FIX_DIR)/fix/scan_chains.txt: $(ECO_FIX_DIR)/fix/$(DESIGN).odb ;

ifneq ($(BUILD_DIR),$(ECO_FIX_DIR))
$(ECO_FIX_DIR)/operand/inputs.sha: $(ECO_FIX_DIR)/fix/$(DESIGN).odb $(ECO_FIX_DIR)/fix/$(DESIGN).spef \
                                   $(ECO_FIX_DIR)/fix/scan_chains.txt $(ECO_DIR)/final/$(DESIGN).odb \
                                   flow/operand_repair.tcl $(ECO_FLOW) FORCE
	$(stamp)

# The change reports count against ECO 2's final layout, the start of the
# whole late change.
$(ECO_FIX_DIR)/operand/$(DESIGN).odb: $(ECO_FIX_DIR)/operand/inputs.sha
	STAGE_DIR=$(@D) START_DB=$(ECO_FIX_DIR)/fix/$(DESIGN).odb SPEF=$(ECO_FIX_DIR)/fix/$(DESIGN).spef \
	SCAN_CHAINS=$(ECO_FIX_DIR)/fix/scan_chains.txt FROZEN_DEF=$(ECO_DIR)/final/$(DESIGN).def \
	    $(PNR) $(PNR_LOG) $(@D)/run.log flow/operand_repair.tcl > /dev/null 2>&1 || { tail -20 $(@D)/run.log; exit 1; }
	@grep -E '^(added|moved|resized|removed) +[0-9]+$$' $(@D)/changes.rpt
	@tail -1 $(@D)/operand.rpt
	@cat $(@D)/slack.rpt

$(ECO_FIX_DIR)/operand/$(DESIGN).spef $(ECO_FIX_DIR)/operand/scan_chains.txt: $(ECO_FIX_DIR)/operand/$(DESIGN).odb ;

$(ECO_FIX_DIR)/final/inputs.sha: $(ECO_FIX_DIR)/operand/$(DESIGN).odb $(ECO_FIX_DIR)/operand/$(DESIGN).spef \
                                 $(ECO_FIX_DIR)/operand/scan_chains.txt $(ECO_DIR)/final/$(DESIGN).def \
                                 $(REPAIR_FLOW) FORCE
	$(stamp)

$(ECO_FIX_DIR)/final/$(DESIGN).odb: $(ECO_FIX_DIR)/final/inputs.sha
	$(call repair_stage,$(@D),$(ECO_FIX_DIR)/operand/$(DESIGN).odb,$(ECO_FIX_DIR)/operand/$(DESIGN).spef,$(ECO_FIX_DIR)/operand/scan_chains.txt,$(ECO_DIR)/final/$(DESIGN).def)

$(ECO_FIX_DIR)/final/$(DESIGN).gds: $(ECO_FIX_DIR)/final/$(DESIGN).odb flow/stream_gds.py $(MACRO_LEFS)
	$(call eco_gds,$(@D))
endif

# Synthesis of each patched source tree, for sign-off's equivalence and as
# the guide of the proof below. Run fix-src or eco-fix-src first.
fix-synth:
	$(MAKE) synth BUILD_DIR=$(FIX_DIR) RTL_FILES="$(FIX_RTL)"

eco-fix-synth:
	$(MAKE) synth BUILD_DIR=$(ECO_FIX_DIR) RTL_FILES="$(ECO_FIX_RTL)"

# Each fixed revision's final netlist against its patched RTL
fix-equiv: $(FIX_DIR)/final/$(DESIGN).odb fix-synth
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(FIX_RTL)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	CLOCK_PORTS="$(CLOCK_PORTS)" RESET_PORTS="$(RESET_PORTS)" \
	    $(EQUIV) $(FIX_DIR)/final/$(DESIGN).v $(FIX_DIR)/equiv $(FIX_DIR)/synth/stages

eco-fix-equiv: $(ECO_FIX_DIR)/final/$(DESIGN).odb eco-fix-synth
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(ECO_FIX_RTL)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	CLOCK_PORTS="$(CLOCK_PORTS)" RESET_PORTS="$(RESET_PORTS)" \
	    $(EQUIV) $(ECO_FIX_DIR)/final/$(DESIGN).v $(ECO_FIX_DIR)/equiv $(ECO_FIX_DIR)/synth/stages

# Macros and supply shapes of each fixed layout against its start
fix-layout: $(FIX_DIR)/final/$(DESIGN).odb
	$(ECO_LAYOUT) $(BASE_ROUTE).def $(FIX_DIR)/final/$(DESIGN).def

eco-fix-layout: $(ECO_FIX_DIR)/final/$(DESIGN).odb
	$(ECO_LAYOUT) $(ECO_DIR)/final/$(DESIGN).def $(ECO_FIX_DIR)/final/$(DESIGN).def

# Worst register clock pin slew at tt, with sign-off's extraction rules, on
# ECO 2's layout and on the fixed one
SLEW_RC := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Arguments: final folder, report folder
define clock_slew
	@mkdir -p $(2)
	STAGE_DIR=$(2) START_DB=$(1)/$(DESIGN).odb TYPICAL_LIB=$(TYPICAL_LIB) RC_RULES=$(SLEW_RC) \
	    $(PNR) $(PNR_LOG) $(2)/run.log flow/clock_slew.tcl > /dev/null 2>&1 || { tail -20 $(2)/run.log; exit 1; }
	@head -3 $(2)/clock_slew.rpt
endef

eco-fix-clock-slew: $(ECO_FIX_DIR)/final/$(DESIGN).odb flow/clock_slew.tcl
	$(call clock_slew,$(ECO_DIR)/final,$(ECO_FIX_DIR)/clock_slew/start)
	$(call clock_slew,$(ECO_FIX_DIR)/final,$(ECO_FIX_DIR)/clock_slew/final)

# Each fixed revision's own checks, then its hand-off views
fix-checks: fix-src
	$(MAKE) fix fix-layout fix-equiv
	$(call revision_checks,$(FIX_DIR),$(FIX_DIR)/final/scan_chains.txt,$(FIX_SRC)/design.json)
	$(MAKE) views-fix

eco-fix-checks: eco-fix-src
	$(MAKE) eco-fix eco-fix-layout eco-fix-equiv eco-fix-clock-slew
	$(call revision_checks,$(ECO_FIX_DIR),$(ECO_FIX_DIR)/final/scan_chains.txt,$(ECO_FIX_SRC)/design.json,operand)
	$(MAKE) views-eco-fix

views-fix: $(FIX_DIR)/final/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	$(call handoff_views,$(FIX_DIR)/final,$(FIX_DIR)/handoff)

views-eco-fix: $(ECO_FIX_DIR)/final/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	$(call handoff_views,$(ECO_FIX_DIR)/final,$(ECO_FIX_DIR)/handoff)

# The fixed revisions' views are committed in views/fix/ and views/eco_fix/.
views-commit-fix: views-fix views-eco-fix
	mkdir -p views/fix views/eco_fix
	cp $(COMMITTED_VIEWS:%=$(FIX_DIR)/handoff/%) views/fix/
	cp $(COMMITTED_VIEWS:%=$(ECO_FIX_DIR)/handoff/%) views/eco_fix/

# The final layout with both ECOs and the fix, the fix's added and resized
# cells highlighted
FIX_PICTURE ?= runs/34_fix_cells.png

fix-picture: eco-fix
	DEF=$(ECO_FIX_DIR)/final/$(DESIGN).def CHANGES="$(ECO_FIX_DIR)/final/changes.rpt" \
	    PICTURE=$(FIX_PICTURE) WIDTH=1800 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit flow/eco_picture.tcl > $(ECO_FIX_DIR)/fix_picture.log 2>&1 \
	    || { tail -20 $(ECO_FIX_DIR)/fix_picture.log; exit 1; }
	@test -s $(FIX_PICTURE)

# One fixed revision alone, with its own checks
signoff-fix: route
	rm -rf $(FIX_DIR) build/signoff-fix
	$(MAKE) fix-checks
	$(MAKE) signoff-run-fix

signoff-eco-fix: eco
	rm -rf $(ECO_FIX_DIR) build/signoff-eco-fix
	$(MAKE) eco-fix-checks
	$(MAKE) signoff-run-eco-fix

signoff-run-fix:
	signoff run signoff/$(DESIGN)_fix.toml -j $(SIGNOFF_THREADS) --out build/signoff-fix $(RECORD)

signoff-run-eco-fix:
	signoff run signoff/$(DESIGN)_eco_fix.toml -j $(SIGNOFF_THREADS) --out build/signoff-eco-fix $(RECORD)

# ==============================================================================
# Power and timing of the 1.1 revisions, from sign-off's own groups
# ==============================================================================

.PHONY: power-fix power-eco-fix timing-fix timing-eco-fix

# Each run writes its own folder, so they can run side by side with a
# layout. Power is sign-off's workload activity at the typical corner.
power-fix:
	signoff run signoff/$(DESIGN)_fix.toml --only power -j 4 --out build/signoff-power-fix

power-eco-fix: eco-fix-src
	signoff run signoff/$(DESIGN)_eco_fix.toml --only power -j 4 --out build/signoff-power-eco-fix

timing-fix:
	signoff run signoff/$(DESIGN)_fix.toml --only timing -j 4 --out build/signoff-timing-fix

timing-eco-fix: eco-fix-src
	signoff run signoff/$(DESIGN)_eco_fix.toml --only timing -j 4 --out build/signoff-timing-eco-fix

# ==============================================================================
# Reset recovery in shift mode
# ==============================================================================

.PHONY: shift-recovery-fix shift-recovery-eco-fix shift-recovery-eco

# Recovery of core_rst_n at ss to u_task_gram.job[0] and the worst reset pins.
# SHIFT_SPEF names sign-off's ss parasitics (from make timing-fix or
# timing-eco-fix) in place of the revision's own. Argument: revision folder
define shift_recovery
	@mkdir -p $(1)/shift_recovery
	STAGE_DIR=$(1)/shift_recovery START_DB=$(1)/final/$(DESIGN).odb \
	SPEF=$(or $(SHIFT_SPEF),$(1)/final/$(DESIGN).spef) \
	    $(PNR) $(PNR_LOG) $(1)/shift_recovery/run.log flow/shift_recovery.tcl > /dev/null 2>&1 \
	    || { tail -20 $(1)/shift_recovery/run.log; exit 1; }
	@cat $(1)/shift_recovery/shift_recovery.rpt
endef

shift-recovery-fix: $(FIX_DIR)/final/$(DESIGN).odb flow/shift_recovery.tcl
	$(call shift_recovery,$(FIX_DIR))

shift-recovery-eco-fix: $(ECO_FIX_DIR)/final/$(DESIGN).odb flow/shift_recovery.tcl
	$(call shift_recovery,$(ECO_FIX_DIR))

# The layout with both ECOs before the fix, to place the change
shift-recovery-eco: $(ECO_DIR)/final/$(DESIGN).odb flow/shift_recovery.tcl
	$(call shift_recovery,$(ECO_DIR))

# ==============================================================================
# Power baseline of the 1.1 revisions
# ==============================================================================

.PHONY: power-baseline power-baseline-bad

# Reads the folders of make power-fix and make power-eco-fix, which it does
# not run again.
POWER_RUNS := build/signoff-power-fix build/signoff-power-eco-fix
POWER_BAD  := build/power_baseline_bad

power-baseline:
	python3 scripts/power_baseline.py $(POWER_RUNS) > build/power_baseline.txt \
	    || { cat build/power_baseline.txt; exit 1; }
	grep "power baseline" build/power_baseline.txt

# A copy of the fix run with one line of instances.tsv cut short must fail.
power-baseline-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/power
	ln -s $(abspath build/signoff-power-fix)/report.json $(abspath build/signoff-power-fix)/activity \
	    $(abspath build/signoff-power-fix)/layout $(POWER_BAD)/
	ln -s $(abspath build/signoff-power-fix)/power/clocks.log $(POWER_BAD)/power/
	sed '1000s/\t[^\t]*$$//' build/signoff-power-fix/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	! python3 scripts/power_baseline.py $(POWER_BAD) > $(POWER_BAD)/run.log
	cat $(POWER_BAD)/run.log
	grep -q "^FAIL power baseline: unparsed line 1000 of" $(POWER_BAD)/run.log
