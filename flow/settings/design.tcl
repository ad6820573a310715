# ------------------------------------------------------------------------------
# design.tcl              Design, platform and layer settings of bfjd
# ------------------------------------------------------------------------------

set DESIGN_NAME     bfjd
set PLATFORM_DIR    $::env(FLOW_HOME)/platforms/sky130hd
set TECH_LEF        $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF          $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set SLOW_LIB_FILES  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set PLACE_SITE      unithd
set TAP_CELL_NAME   sky130_fd_sc_hd__tapvpwrvgnd_1

# Run-time copies of the SRAM views, with antenna areas and no pin slew limit
set MACRO_NAMES     {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set ADDITIONAL_LEFS [lmap name $MACRO_NAMES { string cat $::env(BUILD_DIR)/views/$name.lef }]
set ADDITIONAL_LIBS [lmap name $MACRO_NAMES { string cat $::env(BUILD_DIR)/views/$name.lib }]

set SDC_FILE        constraints/func.sdc
set THREADS         $::env(THREADS)

# Signals stay on met1 to met4; met5 carries only the supply straps.
set MIN_ROUTING_LAYER     met1
set MAX_ROUTING_LAYER     met4
set MIN_CLK_ROUTING_LAYER met3
