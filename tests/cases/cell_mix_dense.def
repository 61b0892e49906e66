VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_dense ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 540 ) ;
ROW ROW_0 asap7sc7p5t 108 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
 - dense0 BUFx2_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
 - dense1 BUFx2_ASAP7_75t_SL + PLACED ( 378 0 ) N ;
 - dense2 BUFx2_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
 - dense3 INVx1_ASAP7_75t_R + PLACED ( 918 0 ) N ;
 - dense4 BUFx2_ASAP7_75t_SL + PLACED ( 108 270 ) FS ;
 - dense5 BUFx2_ASAP7_75t_SL + PLACED ( 378 270 ) FS ;
 - dense6 BUFx2_ASAP7_75t_SL + PLACED ( 648 270 ) FS ;
 - dense7 INVx1_ASAP7_75t_L + PLACED ( 918 270 ) FS ;
END COMPONENTS
END DESIGN
