# the pin copies load 0, so every burst carries the released AWPROT
s/axi_awprot <= cfg_axi_attr\[10:8\];/axi_awprot <= 3'd0;/
