# ------------------------------------------------------------------------------
# views.tcl               Hand-off views of the final layout
# ------------------------------------------------------------------------------

set flow [file dirname [info script]]
source $flow/settings/design.tcl
source $flow/settings/cts.tcl
source $flow/settings/route.tcl
source $flow/checks.tcl

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

set_thread_count $THREADS
read_db $::env(START_DB)

set view $::env(VIEW)

# ==============================================================================
# Abstract and parasitics
# ==============================================================================

# The abstract keeps the pins and the met5 supply straps, and blocks every
# other occupied layer over the die.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$DESIGN_NAME.lef

    # Met5 holds only the supply straps, which are pins, and the chip's met5
    # grid continues over them, so met5 is taken out of the blockage.
    set file [open $out_dir/$DESIGN_NAME.lef]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip [expr {$layer eq "met5"}]
        }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        }
        if {!$skip} { lappend kept $line }
    }
    set file [open $out_dir/$DESIGN_NAME.lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    exit
}

if {$view eq "spef"} {
    extract_parasitics -ext_model_file $RCX_RULES
    write_spef $out_dir/$DESIGN_NAME.spef
    exit
}

# ==============================================================================
# Constraints of one mode, written out whole
# ==============================================================================

if {$view eq "sdc"} {
    set mode $::env(MODE)
    define_corners ss
    read_liberty -corner ss $SLOW_LIB_FILES
    foreach lib $ADDITIONAL_LIBS { read_liberty -corner ss $lib }
    set ::clock_tree_built 1
    read_constraints constraints/$mode.sdc
    write_sdc -no_timestamp $out_dir/${DESIGN_NAME}_$mode.sdc
    exit
}

# ==============================================================================
# Timing model of one corner
# ==============================================================================

# One corner a session: with several loaded, a model can take another corner's
# clock-to-output times.
set corner $::env(CORNER)
set libraries [dict create \
    ss_100C_1v60 $SLOW_LIB_FILES \
    tt_025C_1v80 $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $FAST_LIB_FILES]
if {![dict exists $libraries $corner]} { error "views: unknown corner $corner" }

define_corners $corner
read_liberty -corner $corner [dict get $libraries $corner]
foreach lib $ADDITIONAL_LIBS { read_liberty -corner $corner $lib }

# The model's tables take the driver's slew at each input, so the ports get no
# driving cell here.
set ::clock_tree_built 1
set ::ideal_port_drivers 1
read_constraints $SDC_FILE
read_spef $::env(SPEF)

write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME \
    $out_dir/${DESIGN_NAME}_$corner.lib
