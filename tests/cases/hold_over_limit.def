# Hold cell area bad case of the ECO

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 250 BY 1 STEP 480 0 ;
# Twelve hold buffers beside twelve flops take 12.5% of cell area, over the
# 10% that the ECO's rules keep.
COMPONENTS 24 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 33600 0 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 50400 0 ) N ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 67200 0 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 84000 0 ) N ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 16800 3780 ) FS ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 33600 3780 ) FS ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 50400 3780 ) FS ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 67200 3780 ) FS ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 84000 3780 ) FS ;
    - hold1 sg13g2_buf_2 + PLACED ( 100800 0 ) N ;
    - hold2 sg13g2_buf_2 + PLACED ( 103200 0 ) N ;
    - hold3 sg13g2_buf_2 + PLACED ( 105600 0 ) N ;
    - hold4 sg13g2_buf_2 + PLACED ( 108000 0 ) N ;
    - hold5 sg13g2_buf_2 + PLACED ( 110400 0 ) N ;
    - hold6 sg13g2_buf_2 + PLACED ( 112800 0 ) N ;
    - hold7 sg13g2_buf_2 + PLACED ( 100800 3780 ) FS ;
    - hold8 sg13g2_buf_2 + PLACED ( 103200 3780 ) FS ;
    - hold9 sg13g2_buf_2 + PLACED ( 105600 3780 ) FS ;
    - hold10 sg13g2_buf_2 + PLACED ( 108000 3780 ) FS ;
    - hold11 sg13g2_buf_2 + PLACED ( 110400 3780 ) FS ;
    - hold12 sg13g2_buf_2 + PLACED ( 112800 3780 ) FS ;
END COMPONENTS
END DESIGN
