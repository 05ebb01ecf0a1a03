# expect = "no NETS section"
VERSION 5.8 ;
DESIGN bologna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
END DESIGN
