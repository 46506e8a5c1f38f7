# the core copy takes PROT from AXI_ATTR itself when the start reaches the core, not from the start copy
s/^    \.shadow_axi_attr(shadow_axi_attr),/    .shadow_axi_attr({axi_attr[10:8], shadow_axi_attr[7:0]}),/
