# Design without a COMPONENTS section
VERSION 5.8 ;
DESIGN vt_mix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
END DESIGN
