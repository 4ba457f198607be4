VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiz ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 246000 232000 ) ;
COMPONENTS 4 ;
    - u_slice0 hiz_slice + FIXED ( 0 0 ) N ;
    - u_slice1 hiz_slice + FIXED ( 138000 0 ) FN ;
    - u_slice2 hiz_slice + FIXED ( 0 119000 ) N ;
    - u_slice3 hiz_slice + FIXED ( 138000 119000 ) FN ;
END COMPONENTS
END DESIGN
