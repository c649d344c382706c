# Cell growth bad case
# The component hold3 has lost its master, so the table must not be made.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scawtite_trg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 250 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 16800 0 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 21120 0 ) N ;
    - hold3 + PLACED ( 0 3780 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
