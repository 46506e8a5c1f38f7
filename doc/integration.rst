Martingale-RFC integration notes
================================

``mrfc`` is a hard block of 205.308 x 287.550 um, placed beside the video decoder.
Its outline was fixed at RTL freeze and does not change.
The block takes reconstructed blocks from the loop filter on its west edge, writes compressed reference frames to the system cache from its north edge and is programmed over AHB-Lite on its east edge.
The decoder's motion-compensation read-return bus enters on the north edge and leaves on the south edge two ``clk`` cycles later.
The port lists, register map and port rules are in the interface description, and the floorplan is in the specification (Floorplan).

Chain lengths, clock arrivals, power and drop in these notes were measured on the layouts of Release 1.4, in which every level was laid out again, and the power and drop figures come from the whole sign-off run of ``mrfc``'s layout (run 39 of the run list).
The tables are kept by hand.
``make handoff`` prints one line for each figure that they hold (the lines that start with ``abstract pins``, ``netlist chain``, ``liberty`` and ``spef``), so the tables can be compared with a new layout and updated from those lines.

Edges and pins
--------------

Signal pins lie on M4 on the west and east edges and on M5 on the north and south edges.
Positions are pin centers in block coordinates, with the origin at the southwest corner.
The pin assignment of the abstract is ``flow/pins.csv``, which holds the layer, shape and position of every pin of the final layout of Release 1.0 (commit 163e798).
The floorplan fixes every signal pin where that file puts it, so the positions below hold for every later layout.

======= ================================================ ===== ====== ====================================
edge    interface                                        layer pins   position (um)
======= ================================================ ===== ====== ====================================
north   AXI4 write master to the system cache            M5    370    x 39.852 to 164.268
north   pass-through entry from the memory system        M5    277    x 166.332 to 192.828
south   pass-through exit to the decoder                 M5    277    x 166.332 to 192.828
west    sample input from the loop filter                M4    184    y 2.028 to 89.484
west    ``rst_n``                                        M4    1      y 98.988
west    ``clk``                                          M4    1      y 99.996
east    AHB-Lite                                         M4    93     y 2.028 to 134.988
east    scan (``scan_in``, ``scan_out``, ``scan_en``)    M4    17     y 69.804 to 136.524
east    ``fclk``                                         M4    1      y 94.380
east    ``frst_n``                                       M4    1      y 94.956
east    ``test_mode``                                    M4    1      y 95.244
east    ``irq``                                          M4    1      y 102.252
======= ================================================ ===== ====== ====================================

Every pin is 0.024 um wide and 0.084 um deep, against the die edge.

Pass-through
------------

``mc_out_*`` repeats ``mc_in_*`` exactly two ``clk`` cycles later, through two register stations inside the block that belong to the decoder's read-return path.
The decoder must count them as two cycles of latency.
The bus has no ready and no reset.

The pins run from west to east in the order valid, last, response, ID and data, each field from bit 0 upwards.
The exit pins lie straight below the entry pins, so the bus runs straight across the block on M5 and M7.
Pin ``k`` of that order (``k`` from 0 to 276) is centered at x = 166.332 + 0.096 k um, on the north edge for the entry and on the south edge for the exit.
The decoder's pins must match this order and these positions.

=========== ======================== ========================= ============== ====================
field       entry pins (north)       exit pins (south)         order ``k``    x (um)
=========== ======================== ========================= ============== ====================
valid       ``mc_in_valid``          ``mc_out_valid``          0              166.332
last        ``mc_in_last``           ``mc_out_last``           1              166.428
response    ``mc_in_resp[1:0]``      ``mc_out_resp[1:0]``      2 to 3         166.524 to 166.620
ID          ``mc_in_id[16:0]``       ``mc_out_id[16:0]``       4 to 20        166.716 to 168.252
data        ``mc_in_data[255:0]``    ``mc_out_data[255:0]``    21 to 276      168.348 to 192.828
=========== ======================== ========================= ============== ====================

Port budgets
------------

The block was closed against the port delays below, in every mode at SS and FF.
Each delay counts from the mean clock arrival at the block's registers, and the SDC views name a register at that mean as the reference of each delay.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
Minimum delays are 0 for every interface.

====================== ============================================================= ======== ========== ===========
interface              ports                                                         clock    input max  output max
====================== ============================================================= ======== ========== ===========
sample input           ``smp_*`` in, ``smp_ready`` out                               ``clk``  350 ps     400 ps
AXI4 write master      ``axi_awready``, ``axi_wready``, ``axi_b*`` in, the rest out   ``clk``  550 ps     550 ps
pass-through entry     ``mc_in_*``                                                   ``clk``  500 ps
pass-through exit      ``mc_out_*``                                                  ``clk``             450 ps
AHB-Lite and ``irq``   ``ahb_*``, ``irq``                                            ``fclk`` 1.25 ns    1.25 ns
scan in shift          ``scan_in[6:0]``, ``scan_out[6:0]``                           ``clk``  4.0 ns     4.0 ns
scan in shift          ``scan_in[7]``, ``scan_out[7]``                               ``fclk`` 4.0 ns     4.0 ns
====================== ============================================================= ======== ========== ===========

In the functional mode ``rst_n``, ``frst_n``, ``scan_in`` and ``scan_out`` are static and bounded to 1 ns without a hold check.

``scan_en`` has no port budget.
It changes only between shift and capture, which no mode times, so it is held at 1 by case analysis in the shift mode and at 0 in the functional mode.
The layout's own constraints time its buffer tree against ``clk`` with no input delay, and every layout meets that at SS.
A change of ``scan_en`` must therefore reach the pin at least one ``clk`` period (1 ns) before the next clock edge, counted like the port delays from the mean clock arrival at the registers.

The mean arrival at the registers and the clock arrival at the port registers are these:

======== ======= ================== ========================
clock    corner  mean arrival       port registers
======== ======= ================== ========================
``clk``  SS      292.3 ps           282.6 to 299.4 ps
``clk``  FF      175.5 ps           167.7 to 183.9 ps
``fclk`` SS      113.1 ps           111.8 to 115.0 ps
``fclk`` FF      67.2 ps            65.3 to 68.8 ps
======== ======= ================== ========================

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``fclk`` (400 MHz) are asynchronous, and no phase relation between them is assumed.
Each reset must be held low for at least 40 ns with both clocks running.
Either reset may be asserted alone, with the effects given in the interface description (Clocks and resets).
``rst_n`` must only be asserted together with the reset of the system-cache port that the AXI master drives, because an AXI4 master cannot leave a burst half written.

The sample port keeps taking blocks outside a frame and discards them, so the loop filter is never stalled by an idle block.
Software must therefore write ``CTRL.START`` only between loop-filter frames and only while ``STATUS.BUSY`` and ``STATUS.CORE_RESET`` are low.
The decoder must not send the first block of a frame before that write.
The previous frame stays busy until its last write response has arrived, so back-to-back frames need a gap long enough to drain the FIFOs.

Test
----

The block has full scan in eight chains.
``test_mode`` is a static pin that selects the test session, and ``scan_en`` selects shifting within it.

=============== ============= =================== ===================
signal          function      test, shift         test, capture
=============== ============= =================== ===================
``test_mode``   0             1                   1
``scan_en``     0             1                   0
``clk``         1.0 GHz       10 ns               10 ns
``fclk``        400 MHz       10 ns               10 ns
=============== ============= =================== ===================

In the test session the resets act directly from their pins, and every gated clock runs while ``scan_en`` is high.
Only the functional and shift modes are timed.

===== ================ ================= ========= ======= ==============
chain input            output            clock     flops   at the output
===== ================ ================= ========= ======= ==============
0     ``scan_in[0]``   ``scan_out[0]``   ``clk``   2521    inverted
1     ``scan_in[1]``   ``scan_out[1]``   ``clk``   2521    inverted
2     ``scan_in[2]``   ``scan_out[2]``   ``clk``   2521    inverted
3     ``scan_in[3]``   ``scan_out[3]``   ``clk``   2521    inverted
4     ``scan_in[4]``   ``scan_out[4]``   ``clk``   2521    inverted
5     ``scan_in[5]``   ``scan_out[5]``   ``clk``   2521    inverted
6     ``scan_in[6]``   ``scan_out[6]``   ``clk``   2520    not inverted
7     ``scan_in[7]``   ``scan_out[7]``   ``fclk``  920     not inverted
===== ================ ================= ========= ======= ==============

The scan flops have an inverting output, so a bit is inverted at each flop and at each inverter on the chain.
The last column says whether a bit leaves the chain inverted from the value shifted in.
The order of the flops in each chain is that of the routed netlist, from ``SI`` to ``QN``.

Frame sequence
--------------

A frame is programmed and started as follows, with ``T`` the number of tiles and ``R`` the number of tile rows of the frame over both planes:

1. Write ``GEOM0``, ``GEOM1`` and ``RATIO``.
2. Write ``BUDGET``, at least 2T + 31R bytes.
3. Write the bases (``BASE0_LO`` to ``BASE1_HI``) and the strides ``STRIDE0`` and ``STRIDE1``, each stride at least ``32*ceil(99*W_p/32)`` bytes.
4. Write the map bases (``MAPBASE0_LO`` to ``MAPBASE1_HI``).
5. Write ``QRECIP0`` to ``QRECIP(N_STEPS-1)``, with the reciprocals in falling order (step 0 is the finest).
6. Write ``REFSTEP``.
7. Write ``IRQ_ENABLE``.
8. Write 1 to ``CTRL.START``.
9. Wait for ``IRQ_STATUS.FRAME_DONE``, then read ``BYTES_USED``, ``TURN_MAX`` and ``SIDEBAND_COUNT`` and clear ``IRQ_STATUS``.

A start that breaks a rule of the specification (Frame start) is refused and sets ``IRQ_STATUS.CFG_ERR``.
The settings are copied at the start, so the next frame's settings can be written while a frame runs.
``REFSTEP`` can also be changed during a frame and takes effect at a later row.

System-cache port
-----------------

The master issues up to 8 bursts with IDs 0 to 2 and expects every response.
At the highest tile cost (99 bytes a tile, 480-tile rows) it sustains the loop filter's rate only if a burst takes on average no more than about 114 ``clk`` cycles from its address to its response.
The bound is looser at lower costs, and the specification (Sizes and budgets) derives it together with the longest single stall that the FIFOs absorb.
A longer response time fills the packing FIFOs and lowers ``smp_ready``, and the frame still completes correctly.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``, which are brought in on its M8 and M9 straps.
The LEF abstract gives every M8 and M9 strap as a pin shape of its rail.
Each rail has its own bumps on a 50 um grid, and the ``VSS`` grid is offset by 25 um from the ``VDD`` grid in both directions.
The static drop of the block was judged with each bump feeding its own rail's M9 strap under a 16 um pad, at points 2 um apart, so the chip's bumps over the block must fall on these positions:

====== ========== ======================================== ====================== ================================== ============
rail   bumps      bump columns, x (um)                     M9 strap fed, x (um)   bump rows, y (um)                  feed points
====== ========== ======================================== ====================== ================================== ============
VDD    30         2.65, 52.65, 102.65, 152.65, 202.65      4.280, 53.254,         6.275, 56.275, 106.275, 156.275,   260
                                                           103.254, 153.254,      206.275, 256.275
                                                           202.228
VSS    24         27.65, 77.65, 127.65, 177.65             25.254, 75.254,        31.275, 81.275, 131.275, 181.275,  208
                                                           125.254, 175.254       231.275, 281.275
====== ========== ======================================== ====================== ================================== ============

The fed strap is the rail's own M9 strap under the pad, up to 1.6 um from the bump's center, because the straps of the outer columns lie inside the core.
A pad that crosses the die edge feeds only the points inside the die.

The block's limit is 3% per rail from those points to its cells at SS.
The drop in the package and in the chip grid above the bumps adds to it and belongs to the chip's own share of the limit.

Two figures are given for the SRAM macros.
The requirements estimate 4 mW for each 256x64 or 64x256 macro and 2 mW for each 256x32 macro, 52 mW for the 14 macros, and the static drop is to be judged with them.
The sign-off limits add these estimates to each macro instance (``macro_mw`` under ``[power]``), on top of what the macros' Liberty views give at the workload's activity.
The sign-off run of ``mrfc``'s layout therefore reports 91.5 mW in the macros, and its static drop was judged with that sum, which is 39.5 mW above the requirements' basis.

================================================== ========== ==============================================
figure (``mrfc``, run 39, SS, workload)            value      source
================================================== ========== ==============================================
macros, the requirements' estimates                52.0 mW    8 x 4 mW, 4 x 4 mW and 2 x 2 mW
macros, their Liberty views at the workload        39.5 mW    power report, sum of the 14 instances
macros, as the drop analysis counts them           91.5 mW    sum of both
block in all                                       115.8 mW   power report
static drop on ``VDD``                             2.36 %     14.9 mV, limit 3 % (18.9 mV)
static drop on ``VSS``                             2.43 %     15.3 mV, limit 3 % (18.9 mV)
================================================== ========== ==============================================

Every power figure rests on the typical-only views of the macros and is an estimate.

Layers
------

Signals use M1 to M7 over the whole block, and M8 and M9 carry power only.
The LEF abstract blocks M1 to M7 over the whole die and leaves M8 and M9 free outside the supply straps.
Chip-level signals cannot cross the block and must route around it.

Hand-off views
--------------

``make handoff`` builds every view from the routed database of the block into ``build/handoff``, checks each one and prints the result of each check.
``make check-handoff-faults`` damages a copy of each view and expects its check to fail with the fault's message.

=========================== ========================================================== ==========================================================
view                        contents                                                   check
=========================== ========================================================== ==========================================================
``mrfc.gds``                the layout with the standard cells and the 14 macro        one top cell ``mrfc`` of the die's size, and each macro
                            cells merged                                               cell filled and placed as often as in the DEF
``mrfc.v``                  the routed netlist, flat, with the eight scan chains,      ports as in the DEF, the scan ports, and each chain
                            SRAMs as instances, without fill and tap cells             traced from ``scan_in`` to ``scan_out`` in its stitched
                                                                                       order
``mrfc_SS.spef``,           the parasitics extracted from the routed layout            every net with a load has parasitics
``mrfc_TT.spef``,
``mrfc_FF.spef``
``mrfc_func.sdc``,          the block's constraints of each mode as the timer          plain SDC commands and object queries alone, read alone
``mrfc_shift.sdc``          expands them, with no ``source`` and no procedure          on the netlist without an error, both clocks at the
                                                                                       mode's periods, ``test_mode`` held as the mode requires,
                                                                                       and ``scan_en`` held at 0 in the functional mode
``mrfc_SS.lib``,            a timing model of the block in the functional mode, one    every port of the DEF with its direction, arcs from both
``mrfc_TT.lib``,            corner each                                                clocks, and the corner's voltage and temperature
``mrfc_FF.lib``
``mrfc.lef``                the abstract: signal pins on their layers and positions,   pins as in the DEF, obstructions on M1 to M7 and none on
                            obstructions on M1 to M7, and the M8 and M9 straps as      M8 and M9, both rails on M8 and M9, and every feed point
                            supply pins                                                of the drop analysis on an M9 strap of its rail
``bus_plan.tsv``            the bus plan table (see the bus plan)                      every bus of the plan with its stages, setup at SS and
                                                                                       hold at FF
=========================== ========================================================== ==========================================================

The kit has no drawn layout of its fakeram macros.
Each macro cell of the GDS therefore holds the outline, pin shapes and labels of the macro's LEF, on the layer map's outline (235/0), pin (40/251) and label (40/2) layers, and the memory's own layout must be put in its place.
The extraction rules of the kit have one corner, so the three SPEF files hold the same parasitics.
The SDC views time the block alone, and each port delay in them refers to the clock pin of one of the block's registers, so the chip's own constraints should take the port budgets above rather than these files.

The Liberty views are written one corner in each session, from the functional SDC without its ``set_driving_cell`` lines, because the model would otherwise count the driver of the clock port into every arc.
With several corners loaded in one session, the fast view would take the slow corner's delays and hide hold misses at the top.
In the views of the clean-clone build of 9c36b07, the clock-to-output arc of ``axi_awvalid`` at the smallest input transition and load reads 248 ps at FF, 312 ps at TT and 425 ps at SS.
They leave out the timing exceptions that end at a port (the static bound to ``scan_out``).
The kit has only a typical Liberty view of the SRAM macros, which stands in at SS and FF, so every arc that starts or ends at an SRAM is an estimate.
On the layout of c694e0e no port arc does, because every port meets a register next to its pins.
``make handoff`` counts such arcs in the ``liberty`` line of each corner.
Timing figures inside the block that pass an SRAM, such as those marked in the bus plan, are estimates for the same reason.

Speed grade at 1.2 GHz
----------------------

The grade ``mrfc_1g2`` takes the place of ``mrfc`` unchanged at the chip's floorplan: the same outline, the same signal pins on the same layers and positions (``flow/pins.csv``), the same bumps and the same port budgets in ns.
What changes for the integrator:

- ``clk`` runs at 0.8333 ns. Every static input and every crossing is bounded to one core period, 833.3 ps, in place of 1 ns, so ``rst_n``, ``frst_n``, ``scan_in`` and ``scan_out`` are bounded to 833.3 ps in the functional mode, and a change of ``scan_en`` must reach the pin at least 833.3 ps before the next ``clk`` edge.
- The supply shapes of the abstract differ: each rail has 23 M8 straps instead of 12, two more on every bump row 6.5 um either side of the release's pair, under the pad. The M9 straps and the bump positions are the release's, so the chip's bumps over the block stay where the table under Power puts them.
- The grade's sign-off run reads 139.1 mW at SS on the workload at 0.8333 ns (the macros with the grade's estimates of 4.8 mW for each 256x64 and 64x256 macro and 2.4 mW for each 256x32 macro, on top of their Liberty power), and a static drop of 2.04% on ``VDD`` (12.8 mV) and 2.03% on ``VSS`` (12.8 mV).
- The register mean of ``clk`` is 288.2 ps at SS and 180.8 ps at FF on the grade's final layout (292.3 and 175.5 ps for ``mrfc``), and every port register lies within 19.2 ps of it.

``make grade-handoff`` builds the grade's views into ``build/handoff_1g2`` with the same names, contents and checks as the table under Hand-off views, and ``make grade-check-handoff-faults`` damages a copy of each.
The grade's figures come from its whole sign-off run recorded in the run record *Sign-off of the 1.2 GHz grade*.

ECO 1: programmable AXI write attributes
----------------------------------------

The level ``mrfc_eco1`` is the released ``mrfc`` with ECO 1, which release 1.2 carries and the grade ``mrfc_1g2`` does not.
It takes the place of ``mrfc`` unchanged at the chip's floorplan: the outline, every signal pin on its layer and position, the supply shapes of the abstract, the bumps and the port budgets are the release's.

For software, the register ``AXI_ATTR`` at 0x07C sets the ``AWCACHE`` of the row streams (bits 3 to 0) and of the size maps (bits 7 to 4).
It resets to 0x33, so a driver that never writes it gets the release's writes, and it is copied at each accepted ``CTRL.START`` like the other frame settings.
A start with a value that AXI4 reserves for ``AWCACHE`` in either field is refused with ``IRQ_STATUS.CFG_ERR``.
The interface description gives the register and the reset rules.

For the integrator, ``axi_awcache`` is no longer a constant.
It is driven from a register of the AW channel, loaded with ``axi_awid`` and stable while ``axi_awvalid`` is high, so the system cache and any checker on the port must take it from each request rather than assume 3.
The Liberty views therefore carry clock-to-output arcs from ``clk`` on ``axi_awcache``, within the AXI output budget of 550 ps like the other AW outputs, where the release's views have none.

``make eco1-handoff`` builds the ECO's views into ``build/handoff_eco1`` with the same names, contents and checks as the table under Hand-off views, and ``make eco1-check-handoff-faults`` damages a copy of each.

Release 1.3: spare cells and ECO 2
----------------------------------

Release 1.3 has two levels, both of which take the place of ``mrfc_eco1`` unchanged at the chip's floorplan: the outline, every signal pin on its layer and position, the supply shapes of the abstract, the bumps and the port budgets are the release's.
``mrfc_spare`` is the database to tape out for the function of release 1.2.
It adds spare clusters in free sites of ``mrfc_eco1`` and changes nothing else, so its function, registers and views for software are those of ECO 1.
``mrfc_eco2`` is its metal-only revision, in which the spares carry ECO 2 and only wires and vias on M2 to M7 differ from ``mrfc_spare``.

For software, ECO 2 adds ``PROT`` in bits 10 to 8 of ``AXI_ATTR``, the ``AWPROT`` of every burst of a frame.
It resets to 0, so the register resets to 0x033 and a driver that never writes the field gets the secure, unprivileged data writes of release 1.2.
Every value is legal, and like the other fields it is copied at each accepted ``CTRL.START`` and applies from the next frame when written during one.

For the integrator, ``axi_awprot`` is no longer a constant in ``mrfc_eco2``.
It is driven by registers on the ungated ``clk`` that follow the frame's copy, which changes only at an accepted start with no burst pending, so it is stable while ``axi_awvalid`` is high, and the security controller must take it from each request.
The Liberty views of ``mrfc_eco2`` carry clock-to-output arcs on ``axi_awprot`` within the AXI output budget of 550 ps, where the other levels' views have none.

``make spare-handoff`` and ``make eco2-handoff`` build each level's views into ``build/handoff_spare`` and ``build/handoff_eco2`` with the names, contents and checks of the table under Hand-off views.
``mrfc_spare`` adds one view, the spare table (``spares.csv`` and ``spares_summary.txt`` in its hand-off folder, from ``make spare-table``), which lists each spare cell's name, cluster, kind, master and place, read from the final DEF, and counts each reserve of the specification against its aim.
A later metal-only change starts from that table, and the ECO 2 record lists the spares that ECO 2 used.

Release 1.4: size-map write-out
-------------------------------

Release 1.4 lays every level out again, with the same outline, signal pins, supply shapes of the abstract, bumps and port budgets, so each level takes the place of its Release 1.3 counterpart unchanged at the chip's floorplan.
For software nothing changes.

For the integrator, the size-map bursts (ID 2) now leave during the row that they describe, one beat as soon as 16 tiles are packed, between the row streams' bursts, instead of in a run after the row's end.
Each is still a one-beat burst at ``MAPBASE_p + 1024 * y + 32 * j``, so only their order on the AW and W channels moves.
With a system cache that takes every address and beat at once, the sample port then takes a block in every cycle inside every row, whatever the widths of the two planes and ``RATIO`` (specification, Memories, Size-map buffers).
The bound on the response time under Write bandwidth (specification) is unchanged, because a row still writes the same bursts.

The grade's fabric reset ``frst_n`` meets a port buffer as every other input does.
The used spares of ``mrfc_eco2`` differ from those of Release 1.3 (run record *Spare cells used by ECO 2*), and the spare table of ``mrfc_spare`` lists the spares of this layout.
