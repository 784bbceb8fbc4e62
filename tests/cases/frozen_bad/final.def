VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
- TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
- _101_ AND2x2_ASAP7_75t_R + PLACED ( 108 270 ) N ;
- FILLER_0_8 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 432 270 ) N ;
- _103_ BUFx4_ASAP7_75t_R + PLACED ( 648 270 ) N ;
- _104_ INVx1_ASAP7_75t_R + PLACED ( 1026 270 ) N ;
- FILLER_0_22 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 270 ) N ;
- u_unit.count\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_R + PLACED ( 1242 270 ) N ;
- _105_ INVx1_ASAP7_75t_R + PLACED ( 2646 270 ) N ;
- _106_ INVx1_ASAP7_75t_R + PLACED ( 2808 270 ) N ;
- FILLER_0_55 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2970 270 ) N ;
- FILLER_0_59 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3186 270 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) FS ;
- u_unit.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108 540 ) FS ;
- _107_ NOR2x1_ASAP7_75t_R + PLACED ( 1458 540 ) FS ;
- FILLER_1_33 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1782 540 ) FS ;
- FILLER_1_35 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1890 540 ) FS ;
- FILLER_1_39 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2106 540 ) FS ;
- _108_ BUFx2_ASAP7_75t_R + PLACED ( 2430 540 ) FS ;
- FILLER_1_50 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 540 ) FS ;
- _109_ INVx1_ASAP7_75t_R + PLACED ( 2808 540 ) FS ;
- FILLER_1_55 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2970 540 ) FS ;
- FILLER_1_59 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3186 540 ) FS ;
- TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 810 ) N ;
- _110_ AO21x1_ASAP7_75t_R + PLACED ( 108 810 ) N ;
- u_unit.sink\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 432 810 ) N ;
- _201__eco1 NAND2x1_ASAP7_75t_R + PLACED ( 1782 810 ) N ;
- hold5 BUFx4_ASAP7_75t_R + PLACED ( 2106 810 ) N ;
- FILLER_2_46 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2484 810 ) N ;
- FILLER_2_52 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2808 810 ) N ;
- FILLER_2_58 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3132 810 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1620 0 ) N ;
- done + NET done + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( 0 -12 ) ( 48 12 ) + PLACED ( 3240 675 ) W ;
END PINS
NETS 0 ;
END NETS
END DESIGN
