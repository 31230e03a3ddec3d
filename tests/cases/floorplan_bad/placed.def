VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ardrossan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 1350 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 10260 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_tree.u_grid.u_bank_s0_q0.u_ram fakeram_256x64 + FIXED ( 20000 4000 ) S ;
    - u_tree.u_grid.u_bank_s0_q1.u_ram fakeram_256x64 + FIXED ( 95000 4000 ) N ;
    - halo_intruder INVx1_ASAP7_75t_R + PLACED ( 37000 10260 ) N ;
    - far_cell BUFx2_ASAP7_75t_R + PLACED ( 60000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) E ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 50000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 0 ) N ;
END PINS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( plain_flop D ) + USE SIGNAL ;
    - dec_valid ( PIN dec_valid ) ( far_cell Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( plain_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
