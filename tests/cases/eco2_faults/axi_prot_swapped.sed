# bits 0 and 2 of PROT swapped on the way to the pins
s/axi_awprot <= cfg_axi_attr\[10:8\];/axi_awprot <= {cfg_axi_attr[8], cfg_axi_attr[9], cfg_axi_attr[10]};/
