# Placed cells with a fifth of them SLVT, which the SLVT share check must accept
VERSION 5.8 ;
DESIGN slvt_light ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_inv INVx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- u_buf BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- u_decap DECAPx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
