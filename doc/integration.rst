Martingale-RFC integration notes
================================

``mrfc`` is a hard block of 180 x 252 um (estimate until RTL freeze) placed beside the video decoder.
It takes reconstructed blocks from the loop filter on its west edge, writes compressed reference frames to the system cache from its north edge and is programmed over AHB-Lite on its east edge.
The decoder's motion-compensation read-return bus enters on the north edge and leaves on the south edge two ``clk`` cycles later.
The port lists, register map and port rules are in the interface description, and the floorplan is in the specification (Floorplan).

Edges and pins
--------------

======= ======================================================== =====================
edge    interface                                                pins (x or y, um)
======= ======================================================== =====================
north   AXI4 write master to the system cache                    x 10 to 125
north   pass-through entry from the memory system                x 135 to 175
south   pass-through exit to the decoder                         x 135 to 175
west    sample input from the loop filter, ``clk``, ``rst_n``    ``clk`` at y 100
east    AHB-Lite, ``irq``, scan, ``fclk``, ``frst_n``
======= ======================================================== =====================

The port delays that the block was closed against are given in the specification (Sizes and budgets, port budgets).
They count from the mean clock arrival at the block's registers, which is under 300 ps after the ``clk`` pin.

The pass-through pin order is given in the interface description and is the same at both edges, so the bus runs straight across the block.
It is a proposal until the decoder's owner has agreed it, and it must be agreed before the outline is fixed at RTL freeze.
The two register stages inside the block are part of the decoder's read-return path, and the decoder must count them as two cycles of latency.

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

In test mode ``test_mode`` is held at 1 for the whole session, ``scan_en`` is 1 while shifting, and both clocks run at 10 ns.
The resets then act directly from their pins.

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

The block has two supplies, ``VDD`` (0.7 V nominal) and ``VSS``, which are brought in on its M8 and M9 mesh.
The chip's bumps over the block must fall on a 50 um pitch on the M9 straps, since the static drop of the block was judged with 16 um pads at those points.
The block's limit is 3% per rail from those points to its cells at SS.
The drop in the package and in the chip grid above the bumps adds to it and belongs to the chip's own share.
The macros are estimated at 52 mW in all (82.5 mA at 0.63 V).

Layers
------

Signals use M1 to M7 over the whole block, and M8 and M9 carry power only.
Chip-level signals cannot cross the block and must route around it.

Hand-off views
--------------

``make handoff`` builds every view from the routed database of the block.

=============== =============================================================================
view            contents
=============== =============================================================================
GDS             the block with its SRAM macros merged
LEF             abstract with pins, M1 to M7 obstructions and the M8 and M9 supply shapes
Liberty         one view for each corner (SS, TT, FF) in func mode
netlist         the routed Verilog netlist with scan chains, SRAMs as instances
SPEF            parasitics for each corner
SDC             the block's constraints for func and shift
=============== =============================================================================

The SRAM macros have typical Liberty only, so every timing figure through them, including the Liberty views' arcs that pass an SRAM, is an estimate.
