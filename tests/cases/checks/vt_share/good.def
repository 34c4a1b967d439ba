# ----------------------------------------------------------------
# good.def
# Two SLVT cells of ten, with taps and a macro
# ----------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_demo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 17 ;
    - u_cell_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - u_cell_2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_cell_3 AO21x1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - u_cell_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_cell_5 NOR2xp33_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - u_cell_6 XOR2xp5_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_cell_7 OAI21xp5_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
    - u_cell_8 INVx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_cell_9 SDFHx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - u_memory fakeram_256x64 + PLACED ( 9720 1080 ) N ;
END COMPONENTS
END DESIGN
