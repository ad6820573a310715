# ------------------------------------------------------------------------------
# floorplan_bad.def       Layout that breaks the floorplan targets
# ------------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfjd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4400000 1200000 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 9500 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 9500 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 FS DO 9500 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 9500 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 FS DO 9500 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 9500 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_df_buffer.u_df0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 25300 773460 ) N ;
    - u_df_buffer.u_df2.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 740000 773460 ) N ;
    - u_df_buffer.u_df1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1440000 773460 ) FN ;
    - u_wgt.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2140000 792500 ) N ;
    - u_cov.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2640000 773460 ) FN ;
    - u_chol.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3340000 733460 ) N ;
    - u_core_reset.stage\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100000 20000 ) N ;
    - u_core_reset.stage\[1\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 110000 20000 ) N ;
    - u_ant_rx.valid_q$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 120000 20000 ) N ;
    - u_ant_rx.first_q$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 130000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - ant_tdata[0] + NET ant_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 4399700 500000 ) N ;
    - chest_tvalid + NET chest_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met5 ( -140 -300 ) ( 140 300 ) + PLACED ( 300000 1199700 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 4399700 300000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met4 ( -800 -1600 ) ( 800 1600 ) + FIXED ( 800 600000 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ant_rx.first_q$_DFF_P_ SCD ) + USE SIGNAL ;
    - chest_tvalid ( PIN chest_tvalid ) + USE SIGNAL
      + ROUTED met5 ( 300000 1199700 ) ( 300000 1100000 ) ;
END NETS
END DESIGN
