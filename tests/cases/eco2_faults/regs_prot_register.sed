# the pins follow AXI_ATTR.PROT at once instead of the copy taken at the start
/^  mrfc_regs_core u_core (/i\  logic [10:0] core_axi_attr;
/^  mrfc_regs_core u_core (/i\  assign cfg_axi_attr = {axi_attr[10:8], core_axi_attr[7:0]};
s/^    \.cfg_axi_attr(cfg_axi_attr),/    .cfg_axi_attr(core_axi_attr),/
