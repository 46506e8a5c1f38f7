Bus plan
========

Every bus of 64 bits or more in ``mrfc`` starts and ends on a register or an SRAM port, so that each span is one ``clk`` cycle of wire and logic.
The pass-through has two stations and no other logic.
The FIFO write and read buses are registered in the channel beside their macros, and every port bus meets a flop next to its pins.
The datapath buses between units are the outputs of one unit's last stage and the inputs of the next unit's first stage.

The figures below were measured on the routed layout of commit 3add9c7, the layout that the whole sign-off run of that commit passed.
``make bus-plan`` measures the current layout again and writes ``build/handoff/bus_plan.tsv``, whose first line names the layout and checkout.

Buses and stations
------------------

=============== ======= ===================================== ==============================================================================
bus             width   path                                  stations
=============== ======= ===================================== ==============================================================================
pass-through    277     ``mc_in_*`` to ``mc_out_*``           ``u_pass.station1_*`` and ``u_pass.station2_*``, no reset, loaded with valid
FIFO write      256     ``u_pack`` to each FIFO channel       ``u_pack.push_data`` (one bank for both planes), four skid slots
                                                              ``g_slot[0..3].data`` in each channel, then the macro write port
FIFO read       256     each FIFO's macros to ``u_axi``       ``u_fifo0.pop_data`` and ``u_fifo1.pop_data`` in the channels, then
                                                              ``u_axi.axi_wdata`` or one of the four ``u_axi.g_hold`` beats
AXI W data      256     ``u_axi`` to ``axi_wdata``            ``u_axi.axi_wdata``, the port flops
sample          160     ``smp_data`` to ``u_gather``          ``u_gather.blk_data`` and ``u_gather.skid_data``, the port flops
gather to Haar  160     ``u_gather`` to ``u_haar``            ``u_gather.blk_data``, then the Haar line registers
Haar to quant   192     ``u_haar`` to ``u_quant``             ``u_haar.grp_coef``, then ``u_quant.magnitude`` and ``u_quant.negative``
quant to choose 196     ``u_quant`` to ``u_choose``           the coded group queue of ``u_quant``, then ``u_choose.pk_fields``
choose to pack  212     ``u_choose`` to ``u_pack``            ``u_choose.pk_*``, then ``u_pack.in_*``
cost SRAM       64      ``u_rate`` and its four macros        the write queue ``u_rate.write_entry``, then ``u_rate.weight_entry`` on read
size map        64      ``u_map`` macros to ``u_axi``         ``u_pack.map_write_data`` (32 bits to both macros), then the eight
                                                              ``u_axi.g_capture`` words of a map beat on read
=============== ======= ===================================== ==============================================================================

The pass-through stations split the 288 um crossing into three spans.
Station 1 was planned within 20 um of the entry pins and station 2 within 20 um of the exit pins, so that the long middle span had a whole cycle.
The FIFO write bus fans out from one packer register to the skid slots of both channels, because the packer fills only one plane at a time.
The skid slots sit in the channel between the plane's macros and write up to two words a cycle into macros that the read does not use.
The read data pass one register in the channel before they travel north to the AXI master, which holds up to four beats while W is stalled.

Measured slack and layers
-------------------------

Each stage is timed from its start registers (or ports, or macro clock) to its end data pins (or ports, or macro write data) in the functional mode.
Setup is taken at SS and hold at FF, each corner in a session of its own with the routed parasitics.
The span is the longest distance, along x plus y, from a start to its end over the worst path of every end.
Layers are the routed length of the nets on those paths, and those above 15% of the stage's length are listed.

=============== ============ ====== ========= =========== =========== ===========================
bus             stage        ends   span (um) setup SS    hold FF     main layers (share)
                                              (ps)        (ps)
=============== ============ ====== ========= =========== =========== ===========================
pass-through    entry        277    13        235.5       19.5        M3 34%, M5 28%, M4 17%
pass-through    middle       277    285       267.9       80.7        M5 50%, M7 33%
pass-through    exit         277    10        272.8       32.1        M5 37%, M3 34%
FIFO 0 write    packer-skid  1024   135       294.8       14.1        M6 39%, M5 18%, M7 16%
FIFO 0 write    skid-macro   1024   51        526.5 *     18.9 *      M6 29%, M3 21%, M4 20%
FIFO 1 write    packer-skid  1024   205       236.6       24.0        M6 37%, M5 18%, M7 17%
FIFO 1 write    skid-macro   1024   51        627.7 *     26.3 *      M3 28%, M4 25%, M2 19%
FIFO 0 read     macro-pop    256    151       412.3 *     158.3 *     M5 29%, M6 27%, M7 19%
FIFO 0 read     pop-axi      1280   110       579.1       35.4        M5 39%, M7 24%, M3 23%
FIFO 1 read     macro-pop    256    117       489.5 *     128.0 *     M6 30%, M5 24%, M4 15%
FIFO 1 read     pop-axi      1280   166       513.0       36.7        M5 36%, M7 21%, M3 17%
AXI W data      hold-wdata   256    36        713.2       21.1        M3 45%, M5 32%
AXI W data      port         256    37        163.2       32.2        M3 49%, M5 30%
sample          port         320    30        339.1       14.3        M4 33%, M2 27%, M3 24%
gather to Haar  blocks       168    30        338.9       18.8        M2 34%, M4 33%, M3 31%
Haar to quant   groups       202    98        367.6       22.7        M4 27%, M5 23%, M3 19%
quant to choose coded        199    42        388.5       17.2        M3 36%, M2 28%, M4 21%
choose to pack  chosen       236    108       723.3       9.6         M3 39%, M2 29%, M4 24%
cost SRAM       write        256    145       508.7 *     40.8 *      M6 40%, M4 20%, M7 17%, M5 17%
cost SRAM       read         128    37        610.8 *     133.6 *     M4 41%, M3 28%, M5 21%
size map        write        64     24        551.5 *     67.1 *      M4 49%, M2 26%
size map        read         256    164       484.7 *     153.2 *     M6 41%, M4 20%, M5 15%
=============== ============ ====== ========= =========== =========== ===========================

Figures marked * run into or out of an SRAM macro and are estimates, because the kit has only a typical Liberty view of the macros, which stands in at SS and FF.
Every stage meets setup and hold at its corner.
The smallest margins are hold on the packer input (9.6 ps) and on the FIFO 0 skid slots (14.1 ps), and setup on the FIFO 1 write span from the packer (236.6 ps).

The long buses keep to the vertical layers M5 and M7, with M3 where they enter and leave their registers.
The FIFO write buses turn east and west on M6 and M4 on their way from the packer into the channels, and the skid-to-macro spans reach the macros' M4 pins.
No signal uses M8 or M9.

Pass-through stations in this layout
------------------------------------

The entry pins are at y 287.5 um and the exit pins at y 0, both over x 164 to 193 um.
The layout fences the 277 flops of each station into a strip beside its pins, so station 1 lies between y 279.7 and 285.9 um and station 2 between y 1.1 and 7.6 um.
The entry and exit spans are 13 and 10 um, and the middle span of 285 um has the whole cycle, with 267.9 ps of setup slack at SS on M5 and M7.
An earlier layout without the fences put both stations in the middle of the die, which left port spans of up to 247 um.

Limits of the measurement
-------------------------

Only the functional mode is timed.
The parasitics are those that the final layout stage extracted, which serve every corner because the kit's extraction rules have one corner.
Sign-off extracts its own parasitics with its own via resistances, so its figures can differ by a few picoseconds.
The layers are counted on the worst path to each end, so a net that only carries a path with more slack is left out of the lengths.
