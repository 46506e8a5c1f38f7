# The frame's bursts take the start copy instead of the core copy. A start is refused while a frame runs and neither
# reset changes the start copy, so the start copy holds the frame's value as long as the core copy does; no run can
# tell them apart at the ports, and the core copy is there to keep the crossing inside the register block.
s/assign cfg_axi_attr = axi_attr;/assign cfg_axi_attr = shadow_axi_attr;/
