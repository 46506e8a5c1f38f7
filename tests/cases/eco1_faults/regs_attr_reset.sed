# AXI_ATTR resets to 0, so a driver that never writes it gets AWCACHE 0
s/localparam logic \[7:0\] AXI_ATTR_RESET = 8'h33;/localparam logic [7:0] AXI_ATTR_RESET = 8'h00;/
