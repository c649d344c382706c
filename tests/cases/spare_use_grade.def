# Spare use table, grade side of the bad case

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_use ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
# A two-bit count of the window manager beside one cluster of spares, every
# spare input tied as the flow leaves it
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
NETS 8 ;
    - clk_readout ( PIN clk_readout ) ( window_manager.count_reg_0 CLK ) ( window_manager.count_reg_1 CLK )
      ( spare_0_dfrbpq_0 CLK ) + USE CLOCK ;
    - rst_readout_n ( PIN rst_readout_n ) ( window_manager.count_reg_0 RESET_B ) ( window_manager.count_reg_1 RESET_B ) + USE SIGNAL ;
    - count_0 ( window_manager.count_reg_0 Q ) ( window_manager.count_next A ) + USE SIGNAL ;
    - count_1 ( window_manager.count_reg_1 Q ) ( window_manager.count_next B ) + USE SIGNAL ;
    - count_next ( window_manager.count_next Y ) ( window_manager.count_reg_0 D ) ( window_manager.count_reg_1 D ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tielo_0 L_LO ) ( spare_0_dfrbpq_0 D ) ( spare_0_nand2_0 A ) ( spare_0_nor2_0 A )
      ( spare_0_inv_0 A ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tielo_1 L_LO ) ( spare_0_nand2_0 B ) ( spare_0_nor2_0 B ) ( spare_0_inv_1 A ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi_0 L_HI ) ( spare_0_dfrbpq_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
