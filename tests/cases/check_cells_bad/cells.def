VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ce_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
- fast0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- fast1 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
- fast2 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
- main0 INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
