# the core copy of PROT is skipped: the pins follow the start copy at once, which a core reset leaves as it was
s/assign cfg_axi_attr = axi_attr;/assign cfg_axi_attr = {shadow_axi_attr[10:8], axi_attr[7:0]};/
