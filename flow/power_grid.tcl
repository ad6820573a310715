# ------------------------------------------------------------------------------
# power_grid.tcl          Rails, met4 straps and met5 supply straps
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/power_grid.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net $POWER_NET  -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET  -pin_pattern {^VPB$}
add_global_connection -net $POWER_NET  -pin_pattern {^vccd1$}
add_global_connection -net $GROUND_NET -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VNB$}
add_global_connection -net $GROUND_NET -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# ==============================================================================
# Core grid
# ==============================================================================

# The met5 straps run across the whole block, macros included, and are the
# block's supply pins where the chip's met5 grid continues them.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer met4 -width $STRAP_M4_WIDTH \
    -pitch $STRAP_M4_PITCH -offset $STRAP_M4_OFFSET
add_pdn_stripe -grid core -layer met5 -width $STRAP_M5_WIDTH \
    -pitch $STRAP_M5_PITCH -offset $STRAP_M5_OFFSET -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==============================================================================
# SRAM rings
# ==============================================================================

# The rings lie on met3 and met4 inside the macros' obstructions, so only via4
# from the met5 straps above reaches them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $MACRO_NAMES \
    -halo [lrepeat 4 $SRAM_GRID_HALO] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

check_supplies
check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

# ==============================================================================
# Checkpoint
# ==============================================================================

write_db  $out_dir/$DESIGN_NAME.odb
write_def $out_dir/$DESIGN_NAME.def
