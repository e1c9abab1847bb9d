VERSION 5.8 ;
DESIGN ribble_flp ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - _2_ BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN
