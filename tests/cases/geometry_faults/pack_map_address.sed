# R30: the size-map word address written with 5 bits
s/map_write_addr <= in_col\[8:1\];/map_write_addr <= 8'(in_col[5:1]);/
