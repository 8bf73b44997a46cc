VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 251424 471150 ) ;
COMPONENTS 8 ;
    - u_ink0 mpa_ink + FIXED ( 131000 399870 ) N ;
    - u_ink1 mpa_ink + FIXED ( 131000 323460 ) N ;
    - u_ink2 mpa_ink + FIXED ( 131000 247050 ) N ;
    - u_ink3 mpa_ink + FIXED ( 5184 323460 ) N ;
    - u_ink4 mpa_ink + FIXED ( 5184 247050 ) N ;
    - u_ink5 mpa_ink + FIXED ( 5184 169020 ) N ;
    - u_ink6 mpa_ink + FIXED ( 5184 94230 ) N ;
    - u_ink7 mpa_ink + FIXED ( 5184 8100 ) N ;
END COMPONENTS
END DESIGN
