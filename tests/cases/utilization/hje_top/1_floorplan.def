VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hje_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 376562 220000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6893 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 217890 FS DO 6893 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_lane0 hje_lane + FIXED ( 10800 2160 ) N ;
    - u_lane1 hje_lane + FIXED ( 78536 2160 ) N ;
    - u_lane2 hje_lane + FIXED ( 137072 2160 ) N ;
    - u_lane3 hje_lane + FIXED ( 195608 2160 ) N ;
    - u_join hje_join + FIXED ( 254144 2160 ) N ;
END COMPONENTS
END DESIGN
