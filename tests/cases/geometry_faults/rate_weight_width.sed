# R27: W taken at 8 bits in WR = W * RW, bit 8 of the row width dropped
s/width_high <= 21'(weight_width\[8:5\]) \* 21'(table_recip);/width_high <= 21'(weight_width[7:5]) * 21'(table_recip);/
