# hold buffers at about 12% of the cell area; hold_buffers.py must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 17 ;
    - u_atomic.u_line_lo.u_macro fakeregfile_64x64 + FIXED ( 0 1080 ) N ;
    - u_tracker/hold_head_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tracker/hold_head_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - u_arbiter/grant_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - u_arbiter/grant_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 4050 0 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - _102_ AO22x1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 1200 270 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 378 540 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 756 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 10800 810 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 108 810 ) N ;
    - FILLER_0_2 DECAPx10_ASAP7_75t_R + PLACED ( 162 810 ) N ;
    - FILLER_0_3 DECAPx10_ASAP7_75t_R + PLACED ( 1350 810 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
