VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 3 ;
    - left fakeram_256x128 + FIXED ( 65826 16224 ) N ;
    - right fakeram_256x128 + FIXED ( 82546 16224 ) FN ;
    - far fakeram7_128x64 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
