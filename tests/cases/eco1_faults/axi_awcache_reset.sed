# the AW register resets to 0 instead of the released 3
s/axi_awcache <= 4'd3;/axi_awcache <= 4'd0;/
