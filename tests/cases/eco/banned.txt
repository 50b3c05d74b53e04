INVx1_ASAP7_75t_SL
AOI221x1_ASAP7_75t_L
