451s/assign out_load = out_free \&\& (arrive || !hold_empty);/assign out_load = out_free \&\& (1'b1);/
