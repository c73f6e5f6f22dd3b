# ==============================================================
# cell_breakdown_truncated.def  Layout cut off inside its components
# ==============================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sundew_omb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_gather.state_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
