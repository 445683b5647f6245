VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  CLASS BLOCK ;
  FOREIGN blk 0 0 ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.5 0 0.524 0.192 ;
    END
  END a
  OBS
    LAYER M1 ; RECT 1 0 19 10 ;
    LAYER M2 ; RECT 1 0 19 10 ;
    LAYER M3 ; RECT 1 0 19 10 ;
    LAYER M4 ; RECT 1 0 19 10 ;
    LAYER M5 ; RECT 1 0 19 10 ;
    LAYER M6 ; RECT 1 0 19 9 ; RECT 0 9 20 10 ;
  END
END blk
END LIBRARY
