VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
COMPONENTS 21 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 108 270 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 216 270 ) N ;
    - u_ram fakeregfile_128x64 + FIXED ( 60000 5000 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1000 810 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 8000 810 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 15000 810 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 1080 ) FS ;
    - u_nor NOR2xp33_ASAP7_75t_L + PLACED ( 28000 810 ) N ;
    - u_far INVx1_ASAP7_75t_L + PLACED ( 90000 810 ) N ;
    - u_clkbuf BUFx2_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 100000 1350 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - spare_00_inv_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 4500 270 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 5000 270 ) N ;
    - spare_00_nand2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 5500 270 ) N ;
    - spare_00_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 540 ) FS ;
    - spare_00_sdfh_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 6000 540 ) FS ;
    - spare_01_inv_0 INVx2_ASAP7_75t_L + PLACED ( 24000 270 ) N ;
    - spare_01_inv_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 24500 270 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 25000 270 ) N ;
    - spare_01_nand2_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 25500 270 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( u_clkbuf A ) + USE CLOCK ;
    - clk_leaf ( u_clkbuf Y ) ( spare_00_sdfh_0 CLK )
      ( u_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 20500 1215 ) ( 100100 * )
      NEW M2 ( 5000 675 ) ( * 1215 ) ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL ;
    - b ( PIN b ) ( u_nand B ) + USE SIGNAL ;
    - n1 ( u_inv Y ) ( u_nand A ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - n2 ( u_nand Y ) ( u_buf A ) + USE SIGNAL ;
    - n3 ( u_buf Y ) ( u_flop D ) + USE SIGNAL ;
    - n4 ( u_flop QN ) ( u_nor A ) ( u_nor B ) ( u_far A ) + USE SIGNAL ;
    - y ( PIN y ) ( u_far Y ) + USE SIGNAL ;
    - spare_00_inv_0_tie_net ( spare_00_inv_0_tie L ) + USE SIGNAL ;
    - spare_00_nand2_0_tie_net ( spare_00_nand2_0_tie L ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) + USE SIGNAL ;
    - spare_00_sdfh_0_tie_net ( spare_00_sdfh_0_tie L ) ( spare_00_sdfh_0 D ) ( spare_00_sdfh_0 SE )
      ( spare_00_sdfh_0 SI ) + USE SIGNAL ;
    - spare_01_inv_0_tie_net ( spare_01_inv_0_tie L ) ( spare_01_inv_0 A ) + USE SIGNAL ;
    - spare_01_nand2_0_tie_net ( spare_01_nand2_0_tie L ) ( spare_01_nand2_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
