# a core reset leaves PROT 4 in the core copy instead of 0
s/axi_attr <= 11'h033;/axi_attr <= 11'h433;/
