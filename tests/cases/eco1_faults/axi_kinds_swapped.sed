# size-map bursts take ROW_CACHE and row-stream bursts MAP_CACHE
s/axi_awcache <= cfg_axi_attr\[7:4\];/axi_awcache <= cfg_axi_attr[3:0];/
s/axi_awcache <= cfg_axi_attr\[3:0\];/axi_awcache <= cfg_axi_attr[7:4];/
