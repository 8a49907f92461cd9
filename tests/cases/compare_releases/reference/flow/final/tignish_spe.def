VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tignish_spe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260400 180360 ) ;
COMPONENTS 2 ;
    - u_apb.irq_q SDFHx1_ASAP7_75t_R + PLACED ( 9990 27270 ) FS ;
    - flow_final_buffer BUFx2_ASAP7_75t_R + PLACED ( 12096 27270 ) FS ;
END COMPONENTS
END DESIGN
