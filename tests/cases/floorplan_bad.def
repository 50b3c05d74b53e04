# ----------------------------------------------------------------------
# floorplan_bad.def    Placed design that misses the floorplan targets
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2202 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2202 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank0.u_buf0.u_macro fakeram7_64x256 + FIXED ( 7080 21600 ) N ;
    - u_mesh.west_stage_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
    - u_regs.scratch_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 8000 22000 ) N ;
END COMPONENTS
PINS 3 ;
    - mesh_in_data[0] + NET mesh_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 60000 120000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -40 0 ) ( 40 80 )
        + PLACED ( 50000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 50000 120000 ) S ;
END PINS
NETS 3 ;
    - mesh_in_data[0] ( PIN mesh_in_data[0] ) ( u_mesh.west_stage_q\[0\] D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_mesh.west_stage_q\[0\] SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_mesh.west_stage_q\[0\] QN ) + USE SIGNAL
      + ROUTED M8 ( 50000 1000 ) ( 50000 119000 ) ;
END NETS
END DESIGN
