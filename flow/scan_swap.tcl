# ------------------------------------------------------------------------------
# scan_swap.tcl           Every flop becomes its scan flop
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/scan.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Swap
# ==============================================================================

# A scan flop has the pins of its plain twin plus SCD and SCE, so the instance
# is made again under its own name with the same connections. SCE goes to the
# scan enable now; SCD stays open until the chains are stitched by location.
set scan_enable [[$block findBTerm $SCAN_ENABLE] getNet]
set swapped [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(df|edf)} $name]} continue

    set scan_name [regsub {^sky130_fd_sc_hd__} $name sky130_fd_sc_hd__s]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "scan: $name has no scan twin" }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped "$name -> $scan_name"
}

# Latches other than the clock gates would sit outside every chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] &&
        ![regexp {^sky130_fd_sc_hd__s(df|edf|dlclkp)} [$master getName]]} {
        error "scan: [$inst getName] ([$master getName]) is a state element without a scan twin"
    }
}

global_connect
check_supplies

set report [open $out_dir/scan_swap.rpt w]
dict for {kind count} $swapped { puts $report [format "%-48s %6d" $kind $count] }
close $report

# ==============================================================================
# Checkpoint
# ==============================================================================

write_db  $out_dir/$DESIGN_NAME.odb
write_def $out_dir/$DESIGN_NAME.def
