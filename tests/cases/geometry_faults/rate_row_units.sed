# R26: the row unit (32-byte) count kept in 10 bits
s/row_units <= row_total\[SUM_W-1:5\];/row_units <= UNITS_W'(row_total[SUM_W-2:5]);/
