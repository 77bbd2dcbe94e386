# one hold buffer drives an SRAM's write data pin; hold_buffers.py must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 43200 ) ;
COMPONENTS 16 ;
    - u_atomic.u_line_lo.u_macro fakeregfile_64x64 + FIXED ( 20000 0 ) N ;
    - u_atomic.amo_data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - _102_ AO22x1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - _104_ AO22x1_ASAP7_75t_R + PLACED ( 1300 270 ) N ;
    - _105_ AO22x1_ASAP7_75t_R + PLACED ( 1600 270 ) N ;
    - _106_ AO22x1_ASAP7_75t_R + PLACED ( 1900 270 ) N ;
    - _107_ AO22x1_ASAP7_75t_R + PLACED ( 2200 270 ) N ;
    - _108_ AO22x1_ASAP7_75t_R + PLACED ( 2500 270 ) N ;
    - _109_ AO22x1_ASAP7_75t_R + PLACED ( 2800 270 ) N ;
    - _110_ AO22x1_ASAP7_75t_R + PLACED ( 3100 270 ) N ;
    - _111_ AO22x1_ASAP7_75t_R + PLACED ( 3400 270 ) N ;
    - _112_ AO22x1_ASAP7_75t_R + PLACED ( 3700 270 ) N ;
    - _113_ AO22x1_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - _200_ ( u_atomic.amo_data_q\[0\]$_DFF_P_ QN ) ( hold1 A ) ;
    - net1 ( hold1 Y ) ( u_atomic.u_line_lo.u_macro wdata_in[0] ) ;
END NETS
END DESIGN
