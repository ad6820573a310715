# -----------------------------------------------------------------------------
# Makefile                Combiner and ant_rx unit testbench
# -----------------------------------------------------------------------------

ROOT    := $(abspath ../../..)

# Bench simulator, from the top Makefile or else its tool settings
ifndef BENCH_SIM
include $(ROOT)/tools/tools.mk
endif

BUILD   := $(ROOT)/build/unit/combiner
RTL     := $(addprefix $(ROOT)/rtl/,bfjd_pkg.sv beam_round.sv combiner_csa.sv \
             combiner_tree.sv combiner_antenna.sv combiner.sv ant_rx.sv)
BENCH   := wgt_memory.sv tb_combiner.sv
SEED    ?= 1

.PHONY: run fail lint clean

run: $(BUILD)/obj/Vtb_combiner
	python3 generate.py --out $(BUILD)/good --seed $(SEED)
	$(BUILD)/obj/Vtb_combiner +data=$(BUILD)/good

# the same bench with one expected word changed must fail
fail: $(BUILD)/obj/Vtb_combiner
	python3 generate.py --out $(BUILD)/bad --seed $(SEED) --corrupt
	! $(BUILD)/obj/Vtb_combiner +data=$(BUILD)/bad

lint:
	verilator --lint-only -Wall waivers.vlt $(filter-out %/ant_rx.sv,$(RTL)) --top-module combiner
	verilator --lint-only -Wall waivers.vlt $(ROOT)/rtl/bfjd_pkg.sv $(ROOT)/rtl/ant_rx.sv --top-module ant_rx

$(BUILD)/obj/Vtb_combiner: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	$(BENCH_SIM) --timescale 1ns/1ps -j 2 -Mdir $(BUILD)/obj --top-module tb_combiner waivers.vlt $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
