# Cells mostly of the SLVT flavour
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
END COMPONENTS
END DESIGN
