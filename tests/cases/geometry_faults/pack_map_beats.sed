# R30: the size-map beat count of a row kept in 4 bits
s/rowd_map_beats <= 5'(code_col\[8:4\]) + 5'd1;/rowd_map_beats <= 5'(4'(code_col[8:4]) + 4'd1);/
