# the reserve 2T + 32R kept in 22 bits, which hold its largest value (4,061,248), so no run can see it
s/reserve_part <= {1'b0, coming_tiles, 1'b0} + {6'b0, coming_rows, 5'b0};/reserve_part <= 23'(22'({1'b0, coming_tiles, 1'b0} + {6'b0, coming_rows, 5'b0}));/
