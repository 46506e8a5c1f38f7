# E1: the AW register keeps its reset value at every grant
s/axi_awcache <= cfg_axi_attr\[7:4\];/axi_awcache <= 4'd3;/
s/axi_awcache <= cfg_axi_attr\[3:0\];/axi_awcache <= 4'd3;/
