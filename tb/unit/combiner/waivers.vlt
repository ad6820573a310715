`verilator_config
// the shared package holds sizes that this unit does not use
lint_off -rule UNUSEDPARAM -file "*/bfjd_pkg.sv"
// weight words carry 10-bit parts sign-extended to 16 bits
lint_off -rule UNUSEDSIGNAL -file "*/combiner.sv" -match "*wgt_rdata*"
