VERSION 5.8 ;
DESIGN kilkee_pc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6089760 1224720 ) ;
END DESIGN
