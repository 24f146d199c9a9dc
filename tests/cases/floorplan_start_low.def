# -----------------------------------------------------------------------------
# floorplan_start_low.def  Floorplan that starts far below 62%
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsync ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1209600 ) ( 604800 1209600 ) ( 604800 604800 ) ( 1209600 604800 ) ( 1209600 0 ) ;

# rows at the bottom of the core and at the top of each arm
ROW ROW_0 CoreSite 10080 11340 N DO 2478 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 589680 FS DO 2478 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1194480 FS DO 1218 BY 1 STEP 480 0 ;

# one channel's line buffer and a few cells
COMPONENTS 12 ;
    - gen_chan\[0\].u_chan.linebuf.g_bank\[0\].bank.macro RM_IHPSG13_1P_256x64_c2_bm_bist ;
    - gen_chan\[0\].u_chan.linebuf.g_bank\[1\].bank.macro RM_IHPSG13_1P_256x64_c2_bm_bist ;
    - gen_chan\[0\].u_chan.linebuf.g_bank\[2\].bank.macro RM_IHPSG13_1P_256x64_c2_bm_bist ;
    - gen_chan\[0\].u_chan.linebuf.g_bank\[3\].bank.macro RM_IHPSG13_1P_256x64_c2_bm_bist ;
    - gen_chan\[0\].rep_chan\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 ;
    - gen_chan\[0\].rep_chan\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 ;
    - gen_chan\[0\].rep_chan\[2\]$_DFF_PP0_ sg13g2_dfrbpq_1 ;
    - gen_chan\[0\].rep_chan\[3\]$_DFF_PP0_ sg13g2_dfrbpq_1 ;
    - _2572_ sg13g2_nand2_1 ;
    - _2573_ sg13g2_nand2_1 ;
    - gen_chan\[0\].u_chan.linebuf.g_bank\[0\].bank.macro.tie_zero_0 sg13g2_tielo ;
    - gen_chan\[0\].u_chan.linebuf.g_bank\[0\].bank.macro.tie_one_0 sg13g2_tiehi ;
END COMPONENTS

END DESIGN
