Bus plan
========

Every bus of 64 bits or more in ``mrfc`` starts and ends on a register or an SRAM port, so that each span is one ``clk`` cycle of wire and logic.
The pass-through has two stations and no other logic.
The FIFO write and read buses are registered in the channel beside their macros, and every port bus meets a flop next to its pins.
The datapath buses between units are the outputs of one unit's last stage and the inputs of the next unit's first stage.

The figures below were measured on the release layout, the routed layout of commit c694e0e, which Releases 1.0 and 1.0.1 share.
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

=============== ============ ====== ========= =========== =========== ================================
bus             stage        ends   span (um) setup SS    hold FF     main layers (share)
                                              (ps)        (ps)
=============== ============ ====== ========= =========== =========== ================================
pass-through    entry        277    11        206.2       13.9        M3 33%, M5 28%, M4 18%
pass-through    middle       277    285       498.4       68.2        M7 45%, M5 43%
pass-through    exit         277    17        275.7       33.3        M3 36%, M5 33%, M4 15%
FIFO 0 write    packer-skid  1024   163       583.4       15.2        M6 39%, M7 27%, M5 18%
FIFO 0 write    skid-macro   1024   94        582.2 *     16.0 *      M3 22%, M4 21%, M6 21%, M5 19%
FIFO 1 write    packer-skid  1024   240       522.6       22.5        M6 39%, M7 26%, M5 19%
FIFO 1 write    skid-macro   1024   58        573.7 *     25.4 *      M3 28%, M4 26%, M2 19%, M5 16%
FIFO 0 read     macro-pop    256    138       440.3 *     143.7 *     M6 33%, M5 22%
FIFO 0 read     pop-axi      1280   119       591.0       39.9        M5 40%, M7 29%, M3 20%
FIFO 1 read     macro-pop    256    144       564.6 *     122.4 *     M5 28%, M6 23%, M3 17%, M4 15%
FIFO 1 read     pop-axi      1280   189       522.9       41.3        M5 34%, M7 23%
AXI W data      hold-wdata   256    40        720.1       22.0        M5 42%, M3 39%
AXI W data      port         256    30        163.1       33.0        M3 53%, M5 21%, M2 19%
sample          port         320    36        336.6       11.4        M3 33%, M2 27%, M4 25%
gather to Haar  blocks       168    52        341.8       17.1        M3 38%, M2 32%, M4 24%
Haar to quant   groups       202    84        275.6       12.7        M5 43%, M3 27%
quant to choose coded        199    71        506.8       12.4        M3 27%, M2 26%, M4 24%
choose to pack  chosen       236    97        753.3       12.5        M2 27%, M3 26%, M4 25%
cost SRAM       write        256    111       561.3 *     38.9 *      M6 28%, M4 24%, M5 19%, M7 17%
cost SRAM       read         128    89        569.7 *     153.9 *     M4 28%, M5 23%, M3 17%, M6 16%
size map        write        64     23        636.8 *     15.6 *      M2 47%, M4 32%, M3 16%
size map        read         256    170       435.5 *     215.6 *     M6 38%, M4 21%, M5 18%
=============== ============ ====== ========= =========== =========== ================================

Figures marked * run into or out of an SRAM macro and are estimates, because the kit has only a typical Liberty view of the macros, which stands in at SS and FF.
Every stage meets setup and hold at its corner.
The smallest margins are hold on the sample port flops (11.4 ps) and on the chooser and packer inputs (12.4 and 12.5 ps), and setup on the AXI W data port stage (163.1 ps) and the pass-through entry (206.2 ps).

The long buses keep to the vertical layers M5 and M7, with M3 where they enter and leave their registers.
The FIFO write buses turn east and west on M6 on their way from the packer into the channels, and the skid-to-macro spans reach the macros' M4 pins on M3 and M4.
No signal uses M8 or M9.

Pass-through stations in the release layout
-------------------------------------------

The entry pins are at y 287.5 um and the exit pins at y 0, both over x 166.3 to 192.8 um.
The layout fences the 277 flops of each station into a strip beside its pins, so station 1 lies between y 279.7 and 285.9 um and station 2 between y 1.1 and 7.6 um.
The entry and exit spans are 11 and 17 um, and the middle span of 285 um has the whole cycle, with 498.4 ps of setup slack at SS on M7 and M5.
An earlier layout without the fences put both stations in the middle of the die, which left port spans of up to 247 um.

Limits of the measurement
-------------------------

Only the functional mode is timed.
The parasitics are those that the final layout stage extracted, which serve every corner because the kit's extraction rules have one corner.
Sign-off extracts its own parasitics with its own via resistances, so its figures can differ by a few picoseconds.
The layers are counted on the worst path to each end, so a net that only carries a path with more slack is left out of the lengths.
