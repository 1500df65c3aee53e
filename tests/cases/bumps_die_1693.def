VERSION 5.8 ;
DESIGN vsch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1693200 152280 ) ;
END DESIGN
