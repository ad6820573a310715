# -----------------------------------------------------------------------------
# Makefile                Matched-filter unit testbench
# -----------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/unit/task_filter
RTL     := $(addprefix $(ROOT)/rtl/,bfjd_pkg.sv combiner_csa.sv combiner_tree.sv \
             sram_512x32.sv df_buffer.sv task_filter.sv)
MODELS  := $(ROOT)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SEED    ?= 1
LEAD    ?= 975

# LANE=rtl takes the lane, LANE=standin the behavioural lane of this folder,
# which also reports a bank written while an operation uses it
LANE    ?= rtl
ifeq ($(LANE),standin)
LANE_FILES := lane_standin.sv
LANE_DEFS  := +define+LANE_STANDIN
else
LANE_FILES := $(addprefix $(ROOT)/rtl/,booth_encoder.sv booth_product.sv carry_save_adder.sv \
                csa_tree.sv code_unit.sv lane.sv)
LANE_DEFS  :=
endif

SIM     := $(BUILD)/$(LANE)/Vtb_task_filter

.PHONY: run fail lint clean

run: $(SIM)
	python3 generate.py --out $(BUILD)/k8 --seed $(SEED) --users 8
	python3 generate.py --out $(BUILD)/k3 --seed $(SEED) --users 3
	python3 generate.py --out $(BUILD)/k5 --seed $(SEED) --users 5
	python3 generate.py --out $(BUILD)/full --seed $(SEED) --users 8 --scale full
	$(SIM) +data=$(BUILD)/k8 +lead=$(LEAD)
	$(SIM) +data=$(BUILD)/k3 +lead=$(LEAD)
	$(SIM) +data=$(BUILD)/k5 +lead=$(LEAD)
	$(SIM) +data=$(BUILD)/full +lead=$(LEAD)
	$(SIM) +data=$(BUILD)/k8 +lead=$(LEAD) +stall=15
	$(SIM) +data=$(BUILD)/k3 +lead=$(LEAD) +stall=15
	$(SIM) +data=$(BUILD)/k8 +lead=$(LEAD) +reset_at=4321

# the same bench with one expected word changed must fail
fail: $(SIM)
	python3 generate.py --out $(BUILD)/bad --seed $(SEED) --users 8 --corrupt
	! $(SIM) +data=$(BUILD)/bad +lead=$(LEAD)

lint:
	verilator --lint-only -Wall waivers.vlt $(ROOT)/rtl/bfjd_pkg.sv $(ROOT)/rtl/task_filter.sv --top-module task_filter

$(SIM): $(RTL) $(MODELS) $(LANE_FILES) tb_task_filter.sv
	mkdir -p $(BUILD)/$(LANE)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal $(LANE_DEFS) -Mdir $(BUILD)/$(LANE) \
	  --top-module tb_task_filter waivers.vlt $(RTL) $(MODELS) $(LANE_FILES) tb_task_filter.sv

clean:
	rm -rf $(BUILD)
