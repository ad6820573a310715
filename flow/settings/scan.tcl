# ------------------------------------------------------------------------------
# scan.tcl                Scan settings of bfjd
# ------------------------------------------------------------------------------

set SCAN_ENABLE            scan_en
set SCAN_IN                scan_in
set SCAN_OUT               scan_out

# Chains by clock port: first chain and number of chains
set SCAN_CHAINS {
    core_clk 0  16
    cfg_clk  16 1
}

# First stages of the reset synchronizers, which must not end a chain
set SYNCHRONIZER_FIRST_STAGES {*_reset.stage\[0\]*}
