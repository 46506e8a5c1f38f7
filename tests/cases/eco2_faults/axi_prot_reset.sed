# the pin copies reset to 2 instead of 0
s/axi_awprot <= 3'd0;/axi_awprot <= 3'd2;/
