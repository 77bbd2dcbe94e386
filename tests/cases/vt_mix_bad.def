# four of ten logic cells in SLVT; vt_mix.py must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 12 ;
    - u_parser/state_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_parser/state_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 1350 0 ) N ;
    - _201_ NAND2xp5_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - _202_ AO22x1_ASAP7_75t_SL + PLACED ( 270 270 ) N ;
    - _203_ INVx1_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - _204_ XOR2xp5_ASAP7_75t_SL + PLACED ( 1200 270 ) N ;
    - _205_ OR3x1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - _206_ AND2x2_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
    - _207_ BUFx2_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - _208_ INVx2_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + FIXED ( 0 540 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 108 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
