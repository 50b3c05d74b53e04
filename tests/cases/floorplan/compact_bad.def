# ----------------------------------------------------------------------
# compact_bad.def    Compact outline with misplaced columns
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224208 140130 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4112 BY 1 STEP 54 0 ;
ROW ROW_510 asap7sc7p5t 1080 138780 N DO 4112 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_bank0.u_buf0.u_macro fakeram7_64x256 + FIXED ( 7074 71040 ) FN ;
    - u_bank0.u_buf1.u_macro fakeram7_64x256 + FIXED ( 72090 71040 ) N ;
    - u_bank2.u_buf0.u_macro fakeram7_64x256 + FIXED ( 7074 23760 ) FN ;
    - u_bank2.u_buf1.u_macro fakeram7_64x256 + FIXED ( 72090 23760 ) N ;
    - u_bank1.u_buf0.u_macro fakeram7_64x256 + FIXED ( 120366 71040 ) FN ;
    - u_bank1.u_buf1.u_macro fakeram7_64x256 + FIXED ( 185382 71040 ) N ;
    - u_bank3.u_buf0.u_macro fakeram7_64x256 + FIXED ( 120366 23760 ) FN ;
    - u_bank3.u_buf1.u_macro fakeram7_64x256 + FIXED ( 185382 23760 ) N ;
    - u_index.u_list0.u_macro fakeram7_256x32 + FIXED ( 111510 73440 ) N ;
    - u_index.u_list1.u_macro fakeram7_256x32 + FIXED ( 111510 25920 ) N ;
    - u_index.stray_buf BUFx2_ASAP7_75t_L + PLACED ( 106420 36720 ) N ;
END COMPONENTS
PINS 4 ;
    - mesh_in_data[0] + NET mesh_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 70800 ) E ;
    - mesh_out_data[0] + NET mesh_out_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 224208 70800 ) W ;
    - s_pil_tvalid + NET s_pil_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 107340 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 109340 140130 ) S ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT RECT ( 40324 71040 ) ( 44324 117840 ) ;
    - PLACEMENT RECT ( 68090 71040 ) ( 72090 117840 ) ;
    - PLACEMENT RECT ( 40324 23760 ) ( 44324 70560 ) ;
    - PLACEMENT RECT ( 68090 23760 ) ( 72090 70560 ) ;
    - PLACEMENT RECT ( 153616 71040 ) ( 157616 117840 ) ;
    - PLACEMENT RECT ( 181382 71040 ) ( 185382 117840 ) ;
    - PLACEMENT RECT ( 153616 23760 ) ( 157616 70560 ) ;
    - PLACEMENT RECT ( 181382 23760 ) ( 185382 70560 ) ;
    - PLACEMENT RECT ( 105340 73440 ) ( 111510 115440 ) ;
    - PLACEMENT RECT ( 107510 25920 ) ( 111510 67920 ) ;
END BLOCKAGES
REGIONS 2 ;
    - mesh_west ( 1080 23760 ) ( 7074 117840 ) + TYPE FENCE ;
    - mesh_east ( 218632 23760 ) ( 223128 117840 ) + TYPE FENCE ;
END REGIONS
GROUPS 2 ;
    - mesh_west + REGION mesh_west ;
    - mesh_east + REGION mesh_east ;
END GROUPS
END DESIGN
