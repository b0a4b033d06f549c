VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN receiver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2400000 ) ;
COMPONENTS 4 ;
- u_tracker_1 tracker + FIXED ( 30240 30240 ) N ;
- u_tracker_0 tracker + FIXED ( 1391040 30240 ) N ;
- u_tracker_2 tracker + FIXED ( 30240 1201560 ) N ;
- u_tracker_3 tracker + FIXED ( 1411040 1201560 ) N ;
END COMPONENTS
END DESIGN
