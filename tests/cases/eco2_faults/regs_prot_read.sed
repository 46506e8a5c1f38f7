# the read leg of PROT is missing, so AXI_ATTR reads bits 7 to 0 alone
s/REG_AXI_ATTR: read_data = {21'd0, axi_attr};/REG_AXI_ATTR: read_data = {24'd0, axi_attr[7:0]};/
