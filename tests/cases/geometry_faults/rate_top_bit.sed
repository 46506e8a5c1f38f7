# R27: the top bit of SW sought over its low 13 bits only
s/for (int i = 0; i < SUM_W; i++) begin/for (int i = 0; i < 13; i++) begin/
