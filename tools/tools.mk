# ------------------------------------------------------------------------------
# tools.mk                Commands of the synthesis and layout tools
# ------------------------------------------------------------------------------

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH          = gatesyn tools/synth.tcl

# The gate logic of an ECO, a module of its own, for the layout script to
# place; environment PART_TOP, PART_FILES, PART_SDC, PART_NETLIST.
SYNTH_PART     = gatesyn tools/synth_part.tcl

# ==============================================================================
# Place and route
# ==============================================================================

# Runs one flow script in OpenROAD's commands; the log follows as an argument.
# The scripts read their thread count from THREADS, which is set here to the
# layout's own count so that a simulation's THREADS never reaches them.
PNR            = THREADS=$(LAYOUT_THREADS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
PNR_LOG        = -log

# ==============================================================================
# Simulation
# ==============================================================================

SIM            = poppy sim

# Compiles a bench to a binary in two states, for the unit benches and the
# top-level bench's own targets. Jobs, top module, assertions and the build
# folder are given at each use. The Makefile exports it to the unit scripts.
BENCH_SIM      = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

# ==============================================================================
# Equivalence
# ==============================================================================

# Arguments: netlist, work folder, stages folder of the synthesis.
EQUIV          = tools/equiv.sh

# Arguments: work folder, top module, mutated file, RTL files.
MUTANT_EQUIV   = tools/mutant_equiv.sh

# Inputs of a witness waveform as hex frames; arguments: waveform, output,
# NAME:WIDTH list.
WITNESS_INPUTS = python3 tools/witness_inputs.py

# ==============================================================================
# Versions, part of every stage's content hash
# ==============================================================================

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; \
                   eqcheck --version 2>&1 | head -1; poppy --version 2>&1 | head -1)

# ==============================================================================
# Testbench runs
# ==============================================================================

# Arguments: file list, top module, seed. Runs in four states and exits
# non-zero on an error; SIM_THREADS caps its threads.
SIM_RUN        = $(SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)
