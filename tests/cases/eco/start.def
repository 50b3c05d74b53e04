VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_sram fakeram7_256x32 + FIXED ( 20000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) N ;
    - u_a0 NAND2x1_ASAP7_75t_L + PLACED ( 2000 1080 ) FS ;
    - u_a1 NAND2x2_ASAP7_75t_L + PLACED ( 2500 1080 ) FS ;
    - u_a2 INVx2_ASAP7_75t_L + PLACED ( 3000 1080 ) FS ;
    - u_a3 INVx1_ASAP7_75t_SL + PLACED ( 3500 1080 ) FS ;
    - u_a4 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) FS ;
    - u_b0 NOR2x1_ASAP7_75t_L + PLACED ( 2000 1350 ) N ;
    - u_b1 NOR2x2_ASAP7_75t_L + PLACED ( 2500 1350 ) N ;
    - u_b2 AO21x1_ASAP7_75t_L + PLACED ( 3000 1350 ) N ;
    - u_b3 OAI22x1_ASAP7_75t_L + PLACED ( 3500 1350 ) N ;
    - u_b4 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
END SPECIALNETS
END DESIGN
