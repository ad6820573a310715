# ------------------------------------------------------------------------------
# Makefile                Build, layout and checks of bfjd
# ------------------------------------------------------------------------------

include tools/tools.mk

DESIGN     := bfjd
BUILD_DIR  ?= build/$(DESIGN)
THREADS    ?= 8
RTL_FILES  ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
NETLIST    ?= $(BUILD_DIR)/synth/$(DESIGN).v
DESIGN_KEY  = $(if $(wildcard design.json),$(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))'))
CLOCK_PORTS = $(call DESIGN_KEY,c["port"] for c in d["clocks"])
RESET_PORTS = $(call DESIGN_KEY,[d["reset"]["port"]] + [r["port"] for r in d.get("more_resets", [])])

PDK_LIBS   := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB   := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAMS      := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(SRAMS:%=$(BUILD_DIR)/views/%.lef)
MACRO_LIBS := $(SRAMS:%=$(BUILD_DIR)/views/%.lib)

SDC_FILES  := $(wildcard constraints/*.sdc)
SETTINGS   := flow/settings/design.tcl flow/checks.tcl

export BUILD_DIR THREADS

.PHONY: synth floorplan pdn scan place ci-flow equiv early check-floorplan \
        check-floorplan-bad power-sources power-sources-bad picture ci FORCE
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

# ==============================================================================
# Continuous integration
# ==============================================================================

ci:
	python3 -m pytest -q model
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(BUILD_DIR)/signoff-function
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) power-sources
	$(MAKE) power-sources-bad
	$(MAKE) clock-skew-bad
	$(MAKE) diagonal-slack-bad
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) eco-layout-bad

FORCE:

# ==============================================================================
# Clock tree, routing and the final layout
# ==============================================================================

.PHONY: cts grt route final signoff clock-skew clock-skew-bad diagonal-slack diagonal-slack-bad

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

.PHONY: views views-commit

HANDOFF_DIR     := $(BUILD_DIR)/handoff
VIEW_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES      := func shift
COMMITTED_VIEWS := $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib) $(VIEW_MODES:%=$(DESIGN)_%.sdc)

define view_session
	STAGE_DIR=$(HANDOFF_DIR) START_DB=$(BUILD_DIR)/final/$(DESIGN).odb SPEF=$(HANDOFF_DIR)/$(DESIGN).spef $(2) \
	    $(PNR) $(PNR_LOG) $(HANDOFF_DIR)/$(1).log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1).log; exit 1; }
endef

# The abstract, parasitics, one timing model a corner and the constraints of
# each mode, each from a session of its own, with the final netlist and GDS.
views: $(BUILD_DIR)/final/$(DESIGN).gds flow/views.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR)
	$(call view_session,lef,VIEW=lef)
	$(call view_session,spef,VIEW=spef)
	$(call view_session,lib_ss,VIEW=lib CORNER=ss_100C_1v60)
	$(call view_session,lib_tt,VIEW=lib CORNER=tt_025C_1v80)
	$(call view_session,lib_ff,VIEW=lib CORNER=ff_n40C_1v95)
	$(call view_session,sdc_func,VIEW=sdc MODE=func)
	$(call view_session,sdc_shift,VIEW=sdc MODE=shift)
	sed -i -E '1s/generated-by: [^*]*[^ *]/generated by make views from the final layout/' \
	    $(COMMITTED_VIEWS:%=$(HANDOFF_DIR)/%)
	cp $(BUILD_DIR)/final/$(DESIGN).v $(BUILD_DIR)/final/$(DESIGN).gds $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

# The abstract, models and constraints are committed in views/, and sign-off
# compares them with the ones just built.
views-commit: views
	mkdir -p views
	cp $(COMMITTED_VIEWS:%=$(HANDOFF_DIR)/%) views/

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

# A report of 2.95 ns must fail.
diagonal-slack-bad:
	! python3 scripts/diagonal_slack.py tests/cases/diagonal_load_bad.rpt --min-ns 3.0

# Sign-off of the whole block, from a clean build
signoff:
	rm -rf $(BUILD_DIR) build/signoff
	$(MAKE) final
	$(MAKE) power-sources
	$(MAKE) clock-skew
	$(MAKE) clock-skew-bad
	$(MAKE) diagonal-slack
	$(MAKE) diagonal-slack-bad
	$(MAKE) views
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff $(RECORD)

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

$(ECO1_DIR)/final/inputs.sha: $(BASE_ROUTE).odb $(BASE_ROUTE).spef flow/eco1.tcl $(ECO_FLOW) FORCE
	$(stamp)

$(ECO1_DIR)/final/$(DESIGN).odb: $(ECO1_DIR)/final/inputs.sha
	$(call eco_stage,flow/eco1.tcl,$(@D),$(BASE_ROUTE).odb,$(BASE_ROUTE).spef)

$(ECO1_DIR)/final/$(DESIGN).spef: $(ECO1_DIR)/final/$(DESIGN).odb ;

$(ECO1_DIR)/final/$(DESIGN).gds: $(ECO1_DIR)/final/$(DESIGN).odb flow/stream_gds.py $(MACRO_LEFS)
	$(call eco_gds,$(@D))

# The diagonal term of ECO 2 is synthesized as a module of its own.
$(ECO_DIR)/part/inputs.sha: flow/eco2_diagonal.sv flow/eco2_diagonal.sdc tools/synth_part.tcl FORCE
	$(stamp)

$(ECO_DIR)/part/eco2_diagonal.v: $(ECO_DIR)/part/inputs.sha
	PART_TOP=eco2_diagonal PART_FILES=flow/eco2_diagonal.sv PART_SDC=flow/eco2_diagonal.sdc \
	PART_NETLIST=$@ SLOW_LIB=$(SLOW_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    $(SYNTH_PART) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep FLOW-040 $(@D)/synth.log

# ECO 2 starts from ECO 1's final database and its parasitics.
$(ECO_DIR)/final/inputs.sha: $(ECO1_DIR)/final/$(DESIGN).odb $(ECO1_DIR)/final/$(DESIGN).spef \
                             $(ECO_DIR)/part/eco2_diagonal.v $(BUILD_DIR)/place/scan_chains.txt \
                             flow/eco2.tcl $(ECO_FLOW) FORCE
	$(stamp)

$(ECO_DIR)/final/$(DESIGN).odb: $(ECO_DIR)/final/inputs.sha
	$(call eco_stage,flow/eco2.tcl,$(@D),$(ECO1_DIR)/final/$(DESIGN).odb,$(ECO1_DIR)/final/$(DESIGN).spef)

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/final/$(DESIGN).odb flow/stream_gds.py $(MACRO_LEFS)
	$(call eco_gds,$(@D))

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
