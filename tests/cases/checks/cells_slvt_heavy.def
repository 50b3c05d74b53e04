VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1000 0 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 2000 0 ) N ;
    - u_regs/scratch_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_regs/_101_ NAND2x1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_regs/_102_ AOI221xp5_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_regs/_103_ BUFx2_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_regs/_104_ INVx2_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_regs/_105_ NOR2x1_ASAP7_75t_L
      + PLACED ( 8000 0 ) N ;
    - u_regs/_106_ INVx1_ASAP7_75t_SL + PLACED ( 3000 270 ) FS ;
    - u_regs/_107_ BUFx4_ASAP7_75t_SL + PLACED ( 4000 270 ) FS ;
    - u_regs/_108_ NAND2x2_ASAP7_75t_SL + PLACED ( 5000 270 ) FS ;
    - u_regs/_109_ OAI21xp5_ASAP7_75t_L + PLACED ( 6000 270 ) FS ;
END COMPONENTS
END DESIGN
