VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 720000 220000 ) ;
COMPONENTS 8 ;
- u_tile0 dpd_tile + PLACED ( 60000 12000 ) N ;
- u_tile1 dpd_tile + PLACED ( 136636 12000 ) N ;
- u_tile2 dpd_tile + PLACED ( 213272 12000 ) N ;
- u_tile3 dpd_tile + PLACED ( 289908 12000 ) N ;
- u_tile4 dpd_tile + PLACED ( 366544 12000 ) N ;
- u_tile5 dpd_tile + PLACED ( 443180 12000 ) N ;
- u_tile6 dpd_tile + PLACED ( 519816 12000 ) N ;
- u_tile7 dpd_tile + PLACED ( 596452 12000 ) N ;
END COMPONENTS
END DESIGN
