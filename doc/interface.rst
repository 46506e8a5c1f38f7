Martingale-RFC interface
========================

This document gives what is seen at the ports and registers of ``mrfc``.
The function behind them is in the specification (doc/specification.rst).


Clocks and resets
-----------------

============ ========= ====================================================================================
port         edge      use
============ ========= ====================================================================================
``clk``      west      core clock, 1.0 GHz
``rst_n``    west      core reset, active low, asserted asynchronously, released through a synchronizer
``fclk``     east      fabric clock for the register slave, 400 MHz, asynchronous to ``clk``
``frst_n``   east      fabric reset, active low, asserted asynchronously, released through a synchronizer
============ ========= ====================================================================================

Each reset must stay low for at least 40 ns (40 ``clk`` cycles and 16 ``fclk`` cycles), with both clocks running.
That clears the two-stage synchronizer, the unit reset registers, the deepest pipeline and every handshake between the clocks.

A reset of one domain leaves the other running.

- ``rst_n`` alone clears the core: the frame in progress is abandoned, the FIFOs and maps are emptied and the settings copied at frame start are lost.
  ``rst_n`` must be asserted together with the reset of the system-cache port that the AXI master drives, because an AXI4 master cannot abandon a burst half written.
  The register block sees ``STATUS.CORE_RESET`` while the core is in reset, and a frame start or reference-step write that was on its way to the core is dropped.
  Core events (``FRAME_DONE`` with the counters, ``SIDEBAND``, ``AXI_ERR`` and ``DISCARD``) that occur less than 40 ns before ``rst_n`` falls can be lost.
  A frame whose ``FRAME_DONE`` is lost counts as abandoned, and the counters keep the values of the frame before.
  After the reset the sample port discards blocks until the next accepted ``CTRL.START``.
- ``frst_n`` alone clears the registers and the interrupt.
  A running frame continues from its own copies of the settings and ends normally, but its ``FRAME_DONE`` and counters are lost if they arrive during the reset.
  ``STATUS.BUSY`` of such a frame falls when the core's run state falls, and its ``FRAME_DONE`` and counters can follow up to 40 ns later or be lost.
  Core events that occur in the first 8 ``fclk`` cycles after ``frst_n`` rises can also be lost.
- The pass-through has no reset, so neither reset drops a read-return beat.

No port accepts a transfer while the logic behind it is in reset: ``smp_ready`` is low, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low, and the AHB slave holds every word access that it has captured in wait states until its reset has released.
An access in the first cycle after a reset ends completes correctly.


Sample input
------------

======================= ===== ============================================================
port                    dir   meaning
======================= ===== ============================================================
``smp_valid``           in    a block is offered
``smp_ready``           out   registered; the block is taken when both are high
``smp_data[159:0]``     in    16 samples, ``x[r][c]`` at bits ``40r + 10c``
``smp_plane``           in    plane of the block
``smp_tile_x[8:0]``     in    tile column
``smp_tile_y[10:0]``    in    tile row within the plane
``smp_row_end``         in    high on the last block of a row
======================= ===== ============================================================

The sideband is checked and never steers the datapath (specification, sideband check).


AXI4 write master
-----------------

Writes are INCR bursts of 256-bit beats (``axi_awsize`` 5, ``axi_awburst`` 1) with every strobe high, ``axi_awlock`` 0 and ``axi_awqos`` 0.
``axi_awprot`` is 0 on every burst in ``mrfc``, ``mrfc_1g2``, ``mrfc_eco1`` and ``mrfc_spare``.
In ``mrfc_eco2`` it is ``AXI_ATTR.PROT`` of the frame's start on every burst, copied every ``clk`` cycle from the core copy, which changes only at an accepted start, so it is stable while ``axi_awvalid`` is high.
In ``mrfc`` and ``mrfc_1g2`` ``axi_awcache`` is 3 on every burst.
In ``mrfc_eco1``, ``mrfc_spare`` and ``mrfc_eco2`` it is a register loaded with ``axi_awid`` at each grant and stable while ``axi_awvalid`` is high: ``AXI_ATTR.ROW_CACHE`` of the frame's start for row-stream bursts and ``AXI_ATTR.MAP_CACHE`` for size-map bursts.
A burst has 1 to 16 beats and never crosses a 4 KB boundary.
Row streams use ID 0 (plane 0) and ID 1 (plane 1), size maps ID 2, and at most 8 bursts are outstanding.

- Row-stream bursts of a row are issued in address order.
  A burst is issued only when all its words are in the FIFO.
- A size-map burst is one beat, assembled from eight reads of the map SRAM before it is issued.
- The W beats of each burst follow in the order of the AW requests, and ``axi_wvalid`` never falls inside a burst.
- A response other than OKAY sets ``IRQ_STATUS.AXI_ERR``.
  The frame carries on.

A row's size map is written after the row's last tile has been packed.
Bursts to different addresses may complete in any order, and the frame ends when every response has arrived.


Pass-through
------------

``mc_out_*`` repeats ``mc_in_*`` exactly two ``clk`` cycles later: 256 data bits, a 17-bit ID, a 2-bit response, last and valid.
Data, ID, response and last are loaded only when valid is high, and hold otherwise.
The bus has no ready and no reset.
Its pins run from west to east in the order valid, last, response, ID and data, each field from bit 0 upwards, and the order is the same at both edges.


AHB-Lite slave
--------------

The slave responds to word accesses (``ahb_hsize`` 2) at the addresses below.
An access of another size gets a two-cycle ERROR response and changes nothing.
Unmapped addresses read zero and ignore writes.
Writes to read-only registers are ignored.
``ahb_hburst`` and ``ahb_hprot`` are not used.

The slave captures every address phase, also in the first cycle after ``frst_n`` rises.
It keeps ``ahb_hreadyout`` high except in the data phase of an access that it must delay: a read directly after a word write waits one cycle, and an access captured while the fabric reset releases waits until 3 ``fclk`` cycles after ``frst_n`` rises.
An ERROR response is never delayed and starts in the first cycle of the data phase, and a read after a write that got ERROR does not wait.
An access captured while its own reset is still releasing is held in wait states until it can complete.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Registers
~~~~~~~~~

======= ================== ====== =================================================================================
address name               access fields
======= ================== ====== =================================================================================
0x000   ``ID``             RO     0x4D524643
0x004   ``CTRL``           WO     bit 0 ``START``: write 1 to start a frame; reads 0
0x008   ``STATUS``         RO     bit 0 ``BUSY`` (a start in its check or copy, or a frame running), bit 1 ``CORE_RESET``, bits 7 to 4 ``N_STEPS``
0x00C   ``IRQ_STATUS``     W1C    bit 0 ``FRAME_DONE``, 1 ``SIDEBAND``, 2 ``AXI_ERR``, 3 ``CFG_ERR``, 4 ``DISCARD``
0x010   ``IRQ_ENABLE``     RW     bits 4 to 0, as ``IRQ_STATUS``
0x014   ``GEOM0``          RW     bits 8 to 0 ``W_0``, bits 26 to 16 ``H_0``
0x018   ``GEOM1``          RW     bits 8 to 0 ``W_1``, bits 26 to 16 ``H_1``
0x01C   ``RATIO``          RW     bits 1 to 0
0x020   ``BUDGET``         RW     bits 31 to 0, bytes
0x024   ``REFSTEP``        RW     bits 2 to 0
0x028   ``BASE0_LO``       RW     bits 31 to 5 of ``BASE_0``
0x02C   ``BASE0_HI``       RW     bits 7 to 0: address bits 39 to 32
0x030   ``BASE1_LO``       RW     as ``BASE0_LO``
0x034   ``BASE1_HI``       RW     as ``BASE0_HI``
0x038   ``STRIDE0``        RW     bits 23 to 5
0x03C   ``STRIDE1``        RW     as ``STRIDE0``
0x040   ``MAPBASE0_LO``    RW     bits 31 to 10 of ``MAPBASE_0``
0x044   ``MAPBASE0_HI``    RW     bits 7 to 0: address bits 39 to 32
0x048   ``MAPBASE1_LO``    RW     as ``MAPBASE0_LO``
0x04C   ``MAPBASE1_HI``    RW     as ``MAPBASE0_HI``
0x050   ``QRECIP0``        RW     bits 16 to 0, ``R_0``; ``QRECIPk`` at ``0x050 + 4k`` for k from 0 to 7
0x070   ``BYTES_USED``     RO     row-stream bytes, padding included, of the last frame that ended
0x074   ``TURN_MAX``       RO     bits 7 to 0, longest rate-loop turnaround of the last frame that ended, in cycles, 0 for a frame of one row
0x078   ``SIDEBAND_COUNT`` RO     bits 15 to 0, sideband mismatches of the last frame that ended, saturating
0x07C   ``AXI_ATTR``       RW     ``mrfc_eco1`` and ``mrfc_spare``: bits 3 to 0 ``ROW_CACHE``, bits 7 to 4 ``MAP_CACHE``; reset 0x33.
                                  ``mrfc_eco2`` also: bits 10 to 8 ``PROT``; reset 0x033
======= ================== ====== =================================================================================

Bits outside the listed fields read 0 and ignore writes.
Every register resets to 0, except ``AXI_ATTR``, which resets to 0x33 (0x033 with ``PROT`` in ``mrfc_eco2``).
In ``mrfc`` and ``mrfc_1g2`` the address 0x07C is unmapped.
``AXI_ATTR`` is a frame setting: an accepted start copies it, and a start is refused with ``CFG_ERR`` when either field holds a value that AXI4 reserves for ``AWCACHE`` (4, 5, 8, 9, 12 or 13).
A fabric reset alone returns it to 0x33 and leaves a running frame's copy alone, and a core reset alone leaves it as written.
In ``mrfc_eco2`` every value of ``PROT`` is legal, and ``PROT`` follows the same resets, with ``axi_awprot`` returning to 0 at a core reset.
A write of ``REFSTEP`` takes effect in the running frame from its next row, so it is the one setting that software must not change during a frame unless it means to steer that frame.
``QRECIPk`` for ``k >= N_STEPS`` can be written and read but is not used.
