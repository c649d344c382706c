# Hold cell area bad case

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_weighted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 250 BY 1 STEP 480 0 ;
# Hold cells take 4.6% of cell area, 3.8% in the two longest delay cells, so
# the plain rules pass and the weighted figure of 12.2% fails, as in row F of
# the design review.
COMPONENTS 16 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 33600 0 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 50400 0 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 67200 0 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 84000 0 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 100800 0 ) N ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 16800 3780 ) FS ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 33600 3780 ) FS ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 50400 3780 ) FS ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 67200 3780 ) FS ;
    - flop_12 sg13g2_sdfrbpq_1 + PLACED ( 84000 3780 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 100800 3780 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 105120 3780 ) FS ;
    - hold3 sg13g2_buf_1 + PLACED ( 109440 3780 ) FS ;
END COMPONENTS
END DESIGN
