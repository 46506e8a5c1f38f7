# R26: the row byte sum kept in 15 bits
s/assign row_total = row_bytes + SUM_W'(choice_bytes);/assign row_total = SUM_W'(15'(row_bytes + SUM_W'(choice_bytes)));/
