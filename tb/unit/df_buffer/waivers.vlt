`verilator_config
// the shared package holds sizes that this unit does not use
lint_off -rule UNUSEDPARAM -file "*/bfjd_pkg.sv"
