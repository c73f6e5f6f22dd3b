# ==============================================================
# cell_breakdown_bad.def  Routed instances that fall in no class
# ==============================================================
# A synthesis name that synthesis never made, a name that no stage of
# the flow gives, and a clock tree name on a logic cell.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sundew_omb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1188 1080 ) N ;
    - u_gather.state_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1080 ) N ;
    - _101_ BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - spare_7 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - clkbuf_0_clk_core AND2x2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
END DESIGN
