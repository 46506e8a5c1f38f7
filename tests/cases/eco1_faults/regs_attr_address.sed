# AXI_ATTR decoded at 0x06C instead of 0x07C
s/localparam logic \[4:0\] REG_AXI_ATTR = 5'd31;/localparam logic [4:0] REG_AXI_ATTR = 5'd27;/
