# Spare use table, revision side of the bad case

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_use ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
# The cells of spare_use_grade.def, rewired to hold the count's all-ones term.
# spare_0_inv_0 is used as it should be. spare_0_nand2_0 takes count_0 on A
# and leaves B on no net. spare_0_nor2_0 takes count_1 on A and leaves B tied.
COMPONENTS 12 ;
    - window_manager.count_reg_0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - window_manager.count_reg_1 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - window_manager.count_next sg13g2_nand2_1 + PLACED ( 12480 0 ) N ;
    - window_manager.count_hold sg13g2_nand2_1 + PLACED ( 12480 3780 ) FS ;
    - spare_0_dfrbpq_0 sg13g2_dfrbpq_1 + PLACED ( 24000 0 ) N ;
    - spare_0_nand2_0 sg13g2_nand2_1 + PLACED ( 36960 0 ) N ;
    - spare_0_nor2_0 sg13g2_nor2_1 + PLACED ( 38880 0 ) N ;
    - spare_0_inv_0 sg13g2_inv_1 + PLACED ( 24000 3780 ) FS ;
    - spare_0_inv_1 sg13g2_inv_1 + PLACED ( 25440 3780 ) FS ;
    - spare_0_tielo_0 sg13g2_tielo + PLACED ( 26880 3780 ) FS ;
    - spare_0_tielo_1 sg13g2_tielo + PLACED ( 28800 3780 ) FS ;
    - spare_0_tiehi_0 sg13g2_tiehi + PLACED ( 30720 3780 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_readout + NET clk_readout + DIRECTION INPUT + USE CLOCK ;
    - rst_readout_n + NET rst_readout_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk_readout ( PIN clk_readout ) ( window_manager.count_reg_0 CLK ) ( window_manager.count_reg_1 CLK )
      ( spare_0_dfrbpq_0 CLK ) + USE CLOCK ;
    - rst_readout_n ( PIN rst_readout_n ) ( window_manager.count_reg_0 RESET_B ) ( window_manager.count_reg_1 RESET_B ) + USE SIGNAL ;
    - count_0 ( window_manager.count_reg_0 Q ) ( window_manager.count_next A ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - count_1 ( window_manager.count_reg_1 Q ) ( window_manager.count_next B ) ( spare_0_nor2_0 A ) + USE SIGNAL ;
    - count_next ( window_manager.count_next Y ) ( window_manager.count_reg_0 D ) ( window_manager.count_reg_1 D ) + USE SIGNAL ;
    - all_ones_n ( spare_0_nand2_0 Y ) ( spare_0_inv_0 A ) + USE SIGNAL ;
    - all_ones ( spare_0_inv_0 Y ) ( window_manager.count_hold A ) + USE SIGNAL ;
    - count_low ( spare_0_nor2_0 Y ) ( window_manager.count_hold B ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tielo_0 L_LO ) ( spare_0_dfrbpq_0 D ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tielo_1 L_LO ) ( spare_0_nor2_0 B ) ( spare_0_inv_1 A ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi_0 L_HI ) ( spare_0_dfrbpq_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
