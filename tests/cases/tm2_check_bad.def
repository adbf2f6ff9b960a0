# Two 10 um TopMetal2 stripes 4 um apart, the second one stored in 40 um pieces
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_check_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

NETS 0 ;
END NETS

SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 50000 ) ( 190000 50000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 64000 ) ( 50000 64000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 50000 64000 ) ( 90000 64000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 90000 64000 ) ( 130000 64000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 130000 64000 ) ( 170000 64000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 170000 64000 ) ( 190000 64000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 120000 ) ( 190000 120000 )
  + USE GROUND ;
END SPECIALNETS

END DESIGN
