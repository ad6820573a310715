# -----------------------------------------------------------------------------
# Makefile                Data-field buffer unit testbench
# -----------------------------------------------------------------------------

ROOT    := $(abspath ../../..)

# Bench simulator, from the top Makefile or else its tool settings
ifndef BENCH_SIM
include $(ROOT)/tools/tools.mk
endif

BUILD   ?= $(ROOT)/build/unit/df_buffer
RTL_DIR ?= $(ROOT)/rtl
RTL     := $(addprefix $(RTL_DIR)/,bfjd_pkg.sv combiner_csa.sv combiner_tree.sv \
             sram_512x32.sv df_buffer.sv)
MODELS  := $(ROOT)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH   := index_check.sv tb_df_buffer.sv
SEED    ?= 1
LEAD    ?= 975

.PHONY: run fail late lint clean

run: $(BUILD)/obj/Vtb_df_buffer
	python3 generate.py --out $(BUILD)/good --seed $(SEED)
	$(BUILD)/obj/Vtb_df_buffer +data=$(BUILD)/good +lead=$(LEAD)

# the same bench with one expected word changed must fail
fail: $(BUILD)/obj/Vtb_df_buffer
	python3 generate.py --out $(BUILD)/bad --seed $(SEED) --corrupt
	! $(BUILD)/obj/Vtb_df_buffer +data=$(BUILD)/bad +lead=$(LEAD)

# a reader started 300 cycles ahead of the next field, not 650, must fail
late: $(BUILD)/obj/Vtb_df_buffer
	python3 generate.py --out $(BUILD)/good --seed $(SEED)
	! $(BUILD)/obj/Vtb_df_buffer +data=$(BUILD)/good +lead=300

lint:
	verilator --lint-only -Wall waivers.vlt $(RTL) $(MODELS) --top-module df_buffer

$(BUILD)/obj/Vtb_df_buffer: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)
	$(BENCH_SIM) --timescale 1ns/1ps -j 2 -Mdir $(BUILD)/obj --top-module tb_df_buffer waivers.vlt $(RTL) $(MODELS) $(BENCH)

clean:
	rm -rf $(BUILD)
