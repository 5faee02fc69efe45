VERSION 5.8 ;
DESIGN hje_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - enable_gate NOR2x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - out INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
