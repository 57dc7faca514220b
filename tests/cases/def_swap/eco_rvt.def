VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - u2\[0\] NAND2xp5_ASAP7_75t_SL + PLACED ( 648 270 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
END COMPONENTS
NETS 1 ;
    - n1 ( u1 Y ) ( u2\[0\] A )
      + ROUTED M2 ( 300 378 ) ( 700 * ) ;
END NETS
END DESIGN
