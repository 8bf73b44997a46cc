VERSION 5.8 ;
DESIGN chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 3 ;
    - via6_7 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 0 0 0 0  + ROWCOL 1 2  ;
    - via7_8 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 0 0  + ROWCOL 2 2  ;
    - via8_9 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 0 0  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 2 ;
    - u_block block + FIXED ( 0 0 ) N ;
    - u_cell BUFx2 + PLACED ( 30000 2000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 640 + SHAPE STRIPE ( 10000 0 ) ( 10000 30000 )
      NEW M8 2000 + SHAPE STRIPE ( 0 30000 ) ( 40000 30000 )
      NEW M9 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 40000 )
      NEW M6 0 + SHAPE STRIPE ( 10000 10000 ) via6_7
      NEW M7 0 + SHAPE STRIPE ( 10000 30000 ) via7_8
      NEW M8 0 + SHAPE STRIPE ( 30000 30000 ) via8_9 ;
END SPECIALNETS
END DESIGN
