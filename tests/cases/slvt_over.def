VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 14 ;
    - u_ram fakeram_256x64 + FIXED ( 20000 20000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 1200 0 ) N ;
    - u_c NOR2xp33_ASAP7_75t_SL + PLACED ( 1400 0 ) N ;
    - u_d BUFx2_ASAP7_75t_SL + PLACED ( 1600 0 ) N ;
    - u_e NAND2xp5_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - u_f INVx1_ASAP7_75t_R + PLACED ( 1200 270 ) FS ;
    - u_g NOR2xp33_ASAP7_75t_R + PLACED ( 1400 270 ) FS ;
    - u_h BUFx2_ASAP7_75t_L + PLACED ( 1600 270 ) FS ;
    - u_i SDFHx1_ASAP7_75t_L
      + PLACED ( 2000 0 ) N ;
    - u_j TIEHIx1_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
END COMPONENTS
END DESIGN
