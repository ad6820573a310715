# -----------------------------------------------------------------------------
# Makefile                Matched-filter unit testbench
# -----------------------------------------------------------------------------

ROOT    := $(abspath ../../..)

# Bench simulator, from the top Makefile or else its tool settings
ifndef BENCH_SIM
include $(ROOT)/tools/tools.mk
endif

BUILD   ?= $(ROOT)/build/unit/task_filter
RTL_DIR ?= $(ROOT)/rtl
RTL     := $(addprefix $(RTL_DIR)/,bfjd_pkg.sv combiner_csa.sv combiner_tree.sv \
             sram_512x32.sv df_buffer.sv task_filter.sv)
MODELS  := $(ROOT)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SEED    ?= 1
LEAD    ?= 975

# Three lanes serve six users, so the largest case has six at LANES = 3
LANES   ?= 4
USERS   := $(if $(filter 3,$(LANES)),6,8)

# LANE=rtl takes the lane, LANE=standin the behavioural lane of this folder,
# which also reports a bank written while an operation uses it
LANE    ?= rtl
ifeq ($(LANE),standin)
LANE_FILES := lane_standin.sv
LANE_DEFS  := +define+LANE_STANDIN
else
LANE_FILES := $(addprefix $(RTL_DIR)/,booth_encoder.sv booth_product.sv carry_save_adder.sv \
                csa_tree.sv code_unit.sv lane.sv)
LANE_DEFS  :=
endif

OBJ     := $(BUILD)/$(LANE)_lanes$(LANES)
DATA    := $(BUILD)/lanes$(LANES)
SIM     := $(OBJ)/Vtb_task_filter

.PHONY: run fail lint clean

run: $(SIM)
	python3 generate.py --out $(DATA)/k$(USERS) --seed $(SEED) --users $(USERS)
	python3 generate.py --out $(DATA)/k3 --seed $(SEED) --users 3
	python3 generate.py --out $(DATA)/k5 --seed $(SEED) --users 5
	python3 generate.py --out $(DATA)/full --seed $(SEED) --users $(USERS) --scale full
	$(SIM) +data=$(DATA)/k$(USERS) +lead=$(LEAD)
	$(SIM) +data=$(DATA)/k3 +lead=$(LEAD)
	$(SIM) +data=$(DATA)/k5 +lead=$(LEAD)
	$(SIM) +data=$(DATA)/full +lead=$(LEAD)
	$(SIM) +data=$(DATA)/k$(USERS) +lead=$(LEAD) +stall=15
	$(SIM) +data=$(DATA)/k3 +lead=$(LEAD) +stall=15
	$(SIM) +data=$(DATA)/k$(USERS) +lead=$(LEAD) +reset_at=4321

# the same bench with one expected word changed must fail
fail: $(SIM)
	python3 generate.py --out $(DATA)/bad --seed $(SEED) --users $(USERS) --corrupt
	! $(SIM) +data=$(DATA)/bad +lead=$(LEAD)

lint:
	verilator --lint-only -Wall waivers.vlt $(ROOT)/rtl/bfjd_pkg.sv $(ROOT)/rtl/task_filter.sv --top-module task_filter

$(SIM): $(RTL) $(MODELS) $(LANE_FILES) index_check.sv tb_task_filter.sv
	mkdir -p $(OBJ)
	$(BENCH_SIM) --timescale 1ns/1ps -j 2 $(LANE_DEFS) -GLANES=$(LANES) -Mdir $(OBJ) \
	  --top-module tb_task_filter waivers.vlt $(RTL) $(MODELS) $(LANE_FILES) index_check.sv tb_task_filter.sv

clean:
	rm -rf $(BUILD)
