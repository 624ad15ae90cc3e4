VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drop_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - u_part0 kve_part + FIXED ( 12000 2000 ) N ;
    - u_a DECAPx10_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 1000 5400 ) FS ;
END COMPONENTS
END DESIGN
