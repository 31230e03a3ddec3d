VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ardrossan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 276480 138240 ) ;
COMPONENTS 6 ;
    - u_context.u_mvlist.u_above0.u_ram fakeram_256x64 + FIXED ( 214272 93648 ) FN ;
    - u_context.u_mvlist.u_above1.u_ram fakeram_256x64 + FIXED ( 214272 48624 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 1350 ) FS ;
    - u_reset.stage_q[0] SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_reset.buffer BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
