VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN twe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68688 98280 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
