VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hje_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21060 6480 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - inverter_4 INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - inverter_5 INVx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - inverter_6 INVx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - inverter_7 INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - inverter_8 INVx1_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
    - inverter_9 INVx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
END COMPONENTS
END DESIGN
