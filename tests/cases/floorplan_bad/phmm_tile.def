VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phmm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- first SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- second SDFHx1_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
- loose SDFHx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
- plain DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 810 ) FS ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10812 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 2412 21500 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 3012 21500 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 -100 ) ( 16 100 ) + PLACED ( 3616 21500 ) N ;
- rt_score_valid + NET rt_score_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 4212 21500 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( first CLK ) ( second CLK ) ( loose CLK ) ( plain CLK ) ;
- scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
- chain_link ( first QN ) ( second SI ) ( second D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( second QN ) ( plain D ) ( loose D ) ;
- rt_score_valid ( PIN rt_score_valid ) ( plain QN ) ;
END NETS
END DESIGN
