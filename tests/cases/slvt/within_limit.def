# SLVT share case: 7 of 25 cells are SLVT (28.0%, at the limit). The SLVT fill
# and tap cells and the macro must not be counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN within_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 31 ;
    - u_slvt0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_slvt1 INVx1_ASAP7_75t_SL + PLACED ( 1540 1080 ) N ;
    - u_slvt2 INVx1_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - u_slvt3 INVx1_ASAP7_75t_SL + PLACED ( 2620 1080 ) N ;
    - u_slvt4 INVx1_ASAP7_75t_SL + PLACED ( 3160 1080 ) N ;
    - u_slvt5 INVx1_ASAP7_75t_SL + PLACED ( 3700 1080 ) N ;
    - u_slvt6 INVx1_ASAP7_75t_SL + PLACED ( 4240 1080 ) N ;
    - u_cell0 BUFx2_ASAP7_75t_L + PLACED ( 1000 1350 ) N ;
    - u_cell1 BUFx2_ASAP7_75t_R + PLACED ( 1540 1350 ) N ;
    - u_cell2 BUFx2_ASAP7_75t_L + PLACED ( 2080 1350 ) N ;
    - u_cell3 BUFx2_ASAP7_75t_R + PLACED ( 2620 1350 ) N ;
    - u_cell4 BUFx2_ASAP7_75t_L + PLACED ( 3160 1350 ) N ;
    - u_cell5 BUFx2_ASAP7_75t_R + PLACED ( 3700 1350 ) N ;
    - u_cell6 BUFx2_ASAP7_75t_L + PLACED ( 4240 1350 ) N ;
    - u_cell7 BUFx2_ASAP7_75t_R + PLACED ( 4780 1350 ) N ;
    - u_cell8 BUFx2_ASAP7_75t_L + PLACED ( 5320 1350 ) N ;
    - u_cell9 BUFx2_ASAP7_75t_R + PLACED ( 1000 1620 ) N ;
    - u_cell10 BUFx2_ASAP7_75t_L + PLACED ( 1540 1620 ) N ;
    - u_cell11 BUFx2_ASAP7_75t_R + PLACED ( 2080 1620 ) N ;
    - u_cell12 BUFx2_ASAP7_75t_L + PLACED ( 2620 1620 ) N ;
    - u_cell13 BUFx2_ASAP7_75t_R + PLACED ( 3160 1620 ) N ;
    - u_cell14 BUFx2_ASAP7_75t_L + PLACED ( 3700 1620 ) N ;
    - u_cell15 BUFx2_ASAP7_75t_R + PLACED ( 4240 1620 ) N ;
    - u_cell16 BUFx2_ASAP7_75t_L + PLACED ( 4780 1620 ) N ;
    - u_cell17 BUFx2_ASAP7_75t_R + PLACED ( 5320 1620 ) N ;
    - u_fill0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1000 3000 ) N ;
    - u_fill1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1540 3000 ) N ;
    - u_fill2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2080 3000 ) N ;
    - u_fill3 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2620 3000 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 500 1080 ) N ;
    - u_ram fakeregfile_64x64 + FIXED ( 10000 1080 ) N ;
END COMPONENTS
END DESIGN
