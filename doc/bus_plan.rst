Bus plan
========

Every bus of 64 bits or more in ``mrfc`` starts and ends on a register or an SRAM port, so that each span is one ``clk`` cycle of wire and logic.
The pass-through has two stations and no other logic.
The FIFO write and read buses are registered in the channel beside their macros, and every port bus meets a flop next to its pins.
The datapath buses between units are the outputs of one unit's last stage and the inputs of the next unit's first stage.

The figures below were measured on the routed layout of 2026-12-23 23:59 UTC, built from commit 4e1ca69 with uncommitted changes to the layout scripts.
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
pass-through    entry        277    157       175.9       9.0         M5 49%, M3 23%, M7 21%
pass-through    middle       277    117       687.7       17.9        M5 56%, M7 17%, M3 15%
pass-through    exit         277    247       123.9       70.2        M5 48%, M7 30%, M3 16%
FIFO 0 write    packer-skid  1024   139       584.6       20.1        M6 37%, M7 24%, M5 17%
FIFO 0 write    skid-macro   1024   63        526.4 *     18.1 *      M3 24%, M4 22%, M6 20%
FIFO 1 write    packer-skid  1024   233       482.5       39.6        M6 38%, M7 25%, M5 18%
FIFO 1 write    skid-macro   1024   57        623.0 *     20.4 *      M3 25%, M4 25%, M5 17%
FIFO 0 read     macro-pop    256    174       416.2 *     168.3 *     M5 30%, M6 24%, M7 16%
FIFO 0 read     pop-axi      1280   100       640.2       33.6        M5 39%, M3 25%, M7 16%
FIFO 1 read     macro-pop    256    158       541.8 *     130.0 *     M5 33%, M6 21%, M7 17%
FIFO 1 read     pop-axi      1280   155       532.5       27.5        M5 37%, M3 20%, M7 15%
AXI W data      hold-wdata   256    31        715.4       21.0        M3 41%, M5 34%, M2 16%
AXI W data      port         256    34        176.7       27.9        M3 48%, M5 27%, M2 15%
sample          port         320    31        332.0       20.6        M4 34%, M2 26%, M3 24%
gather to Haar  blocks       168    32        340.2       16.3        M4 33%, M2 32%, M3 29%
Haar to quant   groups       202    95        346.9       23.1        M4 31%, M5 24%, M3 19%
quant to choose coded        199    77        487.9       19.3        M3 35%, M2 31%, M5 17%
choose to pack  chosen       236    102       763.1       9.5         M3 33%, M2 22%, M4 19%
cost SRAM       write        256    143       491.8 *     16.6 *      M6 36%, M4 24%, M5 17%
cost SRAM       read         128    81        583.9 *     146.3 *     M5 42%, M3 20%, M7 19%
size map        write        64     35        593.3 *     29.4 *      M4 56%, M2 21%
size map        read         256    139       510.7 *     188.0 *     M6 50%, M4 23%
=============== ============ ====== ========= =========== =========== ===========================

Figures marked * run into or out of an SRAM macro and are estimates, because the kit has only a typical Liberty view of the macros, which stands in at SS and FF.
Every stage meets setup and hold at its corner.
The smallest margins are hold on the pass-through entry (9.0 ps) and on the packer input (9.5 ps), and setup on the pass-through exit (123.9 ps).

The long buses keep to the vertical layers M5 and M7, with M3 where they enter and leave their registers.
The FIFO write buses turn east and west on M6 and M4 on their way from the packer into the channels, and the skid-to-macro spans reach the macros' M4 pins.
No signal uses M8 or M9.

Pass-through stations in this layout
------------------------------------

The stations are not where the plan puts them.
The entry pins are at y 287.5 um and the exit pins at y 0, both over x 168 to 193 um.
Station 1 flops lie between y 134 and 245 um (median 199 um), and station 2 flops between y 128 and 243 um (median 138 um).
The entry and exit spans are therefore the long ones, up to 157 um and 247 um, and the middle span is short.
All three spans still meet setup at SS with at least 123.9 ps, but the 20 um rule is not met, and the port spans would lose their margin first if the outside budgets grew.
The stations must be placed by the floorplan next to their pins, and this table measured again.

Limits of the measurement
-------------------------

Only the functional mode is timed.
The parasitics are those that the final layout stage extracted, which serve every corner because the kit's extraction rules have one corner.
Sign-off extracts its own parasitics with its own via resistances, so its figures can differ by a few picoseconds.
The layers are counted on the worst path to each end, so a net that only carries a path with more slack is left out of the lengths.
