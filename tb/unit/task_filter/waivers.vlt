`verilator_config
// the shared package holds sizes that this unit does not use
lint_off -rule UNUSEDPARAM -file "*/bfjd_pkg.sv"
// the slot configuration carries fields for other tasks
lint_off -rule UNUSEDSIGNAL -file "*/task_filter.sv" -match "*'cfg'*"
