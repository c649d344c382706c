# Spare cell table bad case

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_floating ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
# One cluster of spares beside two window manager cells. Input B of
# spare_0_nand2_0 is on no net.
COMPONENTS 7 ;
    - window_manager.position_reg sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - window_manager.position_next sg13g2_nand2_1 + PLACED ( 16800 0 ) N ;
    - spare_0_dfrbpq_0 sg13g2_dfrbpq_1 + PLACED ( 24000 0 ) N ;
    - spare_0_nand2_0 sg13g2_nand2_1 + PLACED ( 36960 0 ) N ;
    - spare_0_inv_0 sg13g2_inv_1 + PLACED ( 24000 3780 ) FS ;
    - spare_0_tielo_0 sg13g2_tielo + PLACED ( 25440 3780 ) FS ;
    - spare_0_tiehi_0 sg13g2_tiehi + PLACED ( 27360 3780 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_readout + NET clk_readout + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 6 ;
    - clk_readout ( PIN clk_readout ) ( window_manager.position_reg CLK ) ( spare_0_dfrbpq_0 CLK ) + USE CLOCK ;
    - position_next ( window_manager.position_next Y ) ( window_manager.position_reg D ) + USE SIGNAL ;
    - position_low ( window_manager.position_next A ) ( window_manager.position_next B )
      ( window_manager.position_reg SCD ) ( window_manager.position_reg SCE ) + USE SIGNAL ;
    - reset_readout ( window_manager.position_reg RESET_B ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tielo_0 L_LO ) ( spare_0_dfrbpq_0 D ) ( spare_0_nand2_0 A ) ( spare_0_inv_0 A ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi_0 L_HI ) ( spare_0_dfrbpq_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
