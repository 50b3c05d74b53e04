VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 13 ;
- in_buf BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
- reg_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- reg_b SDFHx1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
- gate AND2x2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
- hold3 BUFx2_ASAP7_75t_L + PLACED ( 1620 1620 ) N ;
- reg_c SDFHx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
- spare_index_tie_0 TIELOx1_ASAP7_75t_L + FIXED ( 1080 2160 ) N ;
- spare_index_HB4xp67_0 HB4xp67_ASAP7_75t_L + FIXED ( 1620 2160 ) N ;
- spare_index_HB4xp67_1 HB4xp67_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
- spare_index_SDFHx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 1080 2430 ) FS ;
END COMPONENTS
PINS 5 ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
- data_in ( PIN data_in ) ( in_buf A ) + USE SIGNAL ;
- n_in ( in_buf Y ) ( hold1 A ) + USE SIGNAL ;
- n_hold1 ( hold1 Y ) ( reg_a D ) + USE SIGNAL ;
- core_clk ( PIN core_clk ) ( reg_a CLK ) ( reg_b CLK ) ( reg_c CLK ) ( spare_index_SDFHx1_0 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( reg_a SE ) ( reg_b SE ) ( reg_c SE ) + USE SIGNAL ;
- scan_in ( PIN scan_in ) ( reg_a SI ) + USE SIGNAL ;
- q_a ( reg_a QN ) ( hold2 A ) ( gate A ) + USE SIGNAL ;
- n_hold2 ( hold2 Y ) ( reg_b SI ) + USE SIGNAL ;
- q_b ( reg_b QN ) ( gate B ) ( reg_c SI ) + USE SIGNAL ;
- n_gate ( gate Y ) ( hold3 A ) + USE SIGNAL ;
- n_hold3 ( hold3 Y ) ( reg_c D ) + USE SIGNAL ;
- q_c ( reg_c QN ) ( spare_index_HB4xp67_0 A ) + USE SIGNAL ;
- data_out ( spare_index_HB4xp67_0 Y ) ( PIN data_out ) + USE SIGNAL ;
- spare_index_tie_0_low ( spare_index_tie_0 L ) ( spare_index_HB4xp67_1 A ) ( spare_index_SDFHx1_0 D )
  ( spare_index_SDFHx1_0 SE ) ( spare_index_SDFHx1_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
