VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ballarat ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 2 ;
- u_first sg13g2_buf_1 + PLACED ( 1920 3780 ) N ;
- u_second sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
NETS 1 ;
- link ( u_first X ) ( u_second A ) ;
END NETS
END DESIGN
