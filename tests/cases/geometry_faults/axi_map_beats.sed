# R30: the size-map beat count of a row kept in 4 bits
s/buf_written\[b\] <= map_write_addr\[7:3\] + 5'd1;/buf_written[b] <= 5'(4'(map_write_addr[6:3]) + 4'd1);/
