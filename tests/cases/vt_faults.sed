s/^\( *\)\(INVx1\|FAx1\|AO32x1\)_ASAP7_75t_L /\1\2_ASAP7_75t_SL /
