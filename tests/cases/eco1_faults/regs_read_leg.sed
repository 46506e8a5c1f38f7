# AXI_ATTR reads as an unmapped address
/REG_AXI_ATTR: read_data = {24'd0, axi_attr};/d
