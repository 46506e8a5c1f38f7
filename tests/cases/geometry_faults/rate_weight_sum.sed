# R27: the weight sum SW kept in 15 bits, from this row and from the row above
s/weight_sum <= row_sum_selected + SUM_W'(cand_cost_selected);/weight_sum <= SUM_W'(15'(row_sum_selected + SUM_W'(cand_cost_selected)));/
s/weight_sum <= above_sum_selected;/weight_sum <= SUM_W'(15'(above_sum_selected));/
