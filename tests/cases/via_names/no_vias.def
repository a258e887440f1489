VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
