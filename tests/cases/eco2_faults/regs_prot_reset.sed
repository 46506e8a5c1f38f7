# AXI_ATTR resets with PROT 2, so a driver that never writes it gets non-secure writes
s/localparam logic \[10:0\] AXI_ATTR_RESET = 11'h033;/localparam logic [10:0] AXI_ATTR_RESET = 11'h233;/
