# R29: the gatherer keeps ten bits of each plane's height
s/rows_left0 <= cfg_height0;/rows_left0 <= 11'(cfg_height0[9:0]);/
s/rows_left1 <= cfg_height1;/rows_left1 <= 11'(cfg_height1[9:0]);/
