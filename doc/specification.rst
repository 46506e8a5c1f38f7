Martingale-RFC specification
============================

Martingale-RFC (``mrfc``) compresses the reconstructed frames of a video decoder before they are written to the system cache as reference frames.
It accepts one 4x4 block of 10-bit samples a cycle from the loop filter, gathers four blocks into a 16x4 tile, transforms the tile with a two-dimensional integer Haar transform, quantizes it at ``N_STEPS`` step sizes in parallel and keeps the finest step whose byte cost fits the tile's target.
The chosen code is packed into 256-bit words, queued per plane and written over AXI4 together with a map of tile sizes for each row.
A rate controller converts the frame's byte budget into a target for every tile at each row end.
The block also carries the decoder's motion-compensation read-return bus from its north edge to its south edge through exactly two register stages.

The block is implemented in ASAP7 at 1.0 GHz as one flat level with 14 SRAM macros.
``N_STEPS`` is a parameter of ``mrfc_pkg`` between 4 and 8.

This document is the reference for the RTL, the reference model and the testbench.
Ports and registers are listed in the interface description (doc/interface.rst).


Frame and tile format
---------------------

Geometry
~~~~~~~~

A frame has two planes.
Plane ``p`` is ``W_p`` tiles wide (16 to 480) and ``H_p`` tile rows high (plane 0: 1 to 2047, plane 1: 0 to 2047, where 0 means that the frame has one plane).
A tile covers 16 columns and 4 lines of samples.

The rows of the two planes arrive interleaved in a fixed order.
After every ``RATIO`` rows of plane 0 (``RATIO`` from 1 to 3) comes one row of plane 1.
When one plane has no rows left, the remaining rows of the other plane follow one after another.
For example, ``H_0 = 4``, ``H_1 = 2`` and ``RATIO = 2`` give the order 0, 0, 1, 0, 0, 1 (rows y = 0, 1, 0, 2, 3, 1).
Within a row the tiles arrive from column 0 to column ``W_p - 1``, and the four blocks of a tile arrive one after another, from left to right.

Sample block
~~~~~~~~~~~~

Sample ``x[r][c]`` of a block (line ``r`` and column ``c``, both 0 to 3, from the top left) is ``smp_data[40*r + 10*c +: 10]``, unsigned.
Block ``b`` of a tile (0 to 3) covers tile columns ``4b`` to ``4b + 3``.

Transform
~~~~~~~~~

Every step uses the reversible lifting pair ``lift(a, b) = (s, d)`` with ``d = a - b`` and ``s = b + (d >>> 1)``, where ``>>>`` is an arithmetic shift, so that ``s = floor((a + b) / 2)``.

Each block is transformed on its own:

1. Lines: for each ``r``, ``(L[r][0], H[r][0]) = lift(x[r][0], x[r][1])`` and ``(L[r][1], H[r][1]) = lift(x[r][2], x[r][3])``.
2. Columns: for each ``j`` in 0 and 1, ``(LL[0][j], LH[0][j]) = lift(L[0][j], L[1][j])``, ``(LL[1][j], LH[1][j]) = lift(L[2][j], L[3][j])``, ``(HL[0][j], HH[0][j]) = lift(H[0][j], H[1][j])`` and ``(HL[1][j], HH[1][j]) = lift(H[2][j], H[3][j])``.
3. Second level on ``LL``: ``(A0, B0) = lift(LL[0][0], LL[0][1])``, ``(A1, B1) = lift(LL[1][0], LL[1][1])``, ``(DC, V) = lift(A0, A1)`` and ``(U, D) = lift(B0, B1)``.

The 16 coefficients of block ``b`` form group ``b``, at these positions:

======== ==========================================================
position coefficient
======== ==========================================================
0        tile coefficient (see below)
1        ``U``
2        ``V``
3        ``D``
4 to 7   ``HL[0][0]``, ``HL[0][1]``, ``HL[1][0]``, ``HL[1][1]``
8 to 11  ``LH[0][0]``, ``LH[0][1]``, ``LH[1][0]``, ``LH[1][1]``
12 to 15 ``HH[0][0]``, ``HH[0][1]``, ``HH[1][0]``, ``HH[1][1]``
======== ==========================================================

The ``DC`` terms of the four blocks (``DC0`` to ``DC3``) are transformed across the tile: ``(S01, E01) = lift(DC0, DC1)``, ``(S23, E23) = lift(DC2, DC3)`` and ``(T, E) = lift(S01, S23)``.
Position 0 holds ``T`` in group 0, ``E`` in group 1, ``E01`` in group 2 and ``E23`` in group 3.

Every coefficient lies between -2046 and 2046 and is carried as a 12-bit signed value.
``T`` lies between 0 and 1023.

Quantization and cost
~~~~~~~~~~~~~~~~~~~~~

Trial step ``k`` (0 to ``N_STEPS - 1``) has a reciprocal ``R_k`` from register ``QRECIPk`` (1 to 65536, in units of 2^-16).
A coefficient ``c`` is coded at step ``k`` as

- magnitude ``m = (|c| * R_k) >> 16``, so that ``R_k = 65536`` keeps the coefficient,
- signed value ``q = m`` for ``c >= 0`` and ``q = -m`` otherwise,
- field value ``z = 2q`` for ``q >= 0`` and ``z = -2q - 1`` for ``q < 0``.

A group's width ``w`` is the bit length of its largest field value (0 when all 16 are 0), at most 12.
The byte cost of the tile at step ``k`` is ``cost_k = 3 + 2 * (w_0 + w_1 + w_2 + w_3)``, from 3 to 99.
Step 0 is the finest, and software programs the reciprocals in falling order.

Tile codes
~~~~~~~~~~

A tile's code is a bit string, written from its first bit.
A trial code is a 4-bit header holding ``k``, then for each group from 0 to 3 its 4-bit width and its 16 fields of ``w`` bits from position 0 to 15, then four zero bits, which make ``8 * cost_k`` bits.

The floor code is the header 15, the tile coefficient ``T`` in 10 bits, and two zero bits: 16 bits, a cost of 2 bytes (``FLOOR_BYTES``).
It does not depend on the steps, so every tile can be coded within any target of at least 2 bytes.

A field of ``n`` bits is written from its least significant bit.
Bit ``i`` of a row stream is bit ``i mod 8`` of byte ``floor(i / 8)``, and byte ``j`` of a 256-bit AXI beat is ``wdata[8j +: 8]``.

Choice
~~~~~~

The chooser takes the lowest ``k`` with ``cost_k <= target``.
Where no step fits, it takes the floor code.

Row streams and size maps
~~~~~~~~~~~~~~~~~~~~~~~~~

The codes of a row's tiles follow one another from column 0, each from a byte boundary, and the row is padded with zero bytes to a multiple of 32 bytes.
The padding of a row is ``pad = (-rowbytes) mod 32``, where ``rowbytes`` is the sum of the row's tile costs.
Row ``y`` of plane ``p`` is written from address ``BASE_p + y * STRIDE_p``.
``BASE_p`` and ``STRIDE_p`` are multiples of 32 (their low five bits are ignored).

The size map of row ``y`` of plane ``p`` starts at ``MAPBASE_p + 1024 * y`` (``MAPBASE_p`` is a multiple of 1024).
Entry ``j`` is the 16-bit little-endian halfword at byte ``2j``, with the tile's byte cost in bits 7 to 0, its header (``k`` or 15) in bits 11 to 8 and zeros above.
A row's map is ``ceil(W_p / 16)`` beats of 32 bytes, and entries past ``W_p - 1`` in the last beat are zero.

Frame start
~~~~~~~~~~~

Software arms a frame by writing ``CTRL.START`` while the core is idle (``STATUS.BUSY`` low).
At that write the register block checks the settings, and the frame is refused, with ``IRQ_STATUS.CFG_ERR`` set, if any of these fails:

- ``16 <= W_p <= 480`` for every plane with ``H_p > 0``, and ``H_0 >= 1``,
- ``STRIDE_p >= 32 * ceil(99 * W_p / 32)`` for every plane with ``H_p > 0``, so that the longest row fits its stride,
- ``BUDGET >= 2 * T_frame + 31 * R_frame``, the minimum budget, where ``T_frame = W_0 * H_0 + W_1 * H_1`` and ``R_frame = H_0 + H_1``,
- ``1 <= RATIO <= 3``, and ``QRECIPk`` between 1 and 65536 for every ``k`` below ``N_STEPS``.

A ``CTRL.START`` written while ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` is high is refused at once with ``CFG_ERR``.
Any other ``CTRL.START`` raises ``BUSY`` from the next access on.
``BUSY`` stays high through the five ``fclk`` cycles of the check, and falls in the cycle in which the check sets ``CFG_ERR`` or else when the frame ends.
A second ``CTRL.START`` written during the check is therefore refused, and its ``CFG_ERR`` merges with that of the first.
``CFG_ERR`` of a refused start is set within 12 ``fclk`` cycles of the write's data phase.
After an accepted start, every block offered 32 core cycles or more after the write's data phase is frame data.
The first row's targets are ready about 80 core cycles after the start reaches the core, and blocks offered earlier wait at the chooser.
An accepted start copies every frame setting into registers of the core clock domain, which only ``rst_n`` clears.
The frame runs from those copies, so software may write the next frame's settings at any time, except ``REFSTEP`` (below).
The reference step ``REFSTEP`` is copied at frame start and again after each write, so it can change during a frame.
The rate controller samples it when it computes a row's targets, in the turnaround after the previous row's last choice.

Outside a frame the sample port accepts and discards blocks and sets ``IRQ_STATUS.DISCARD``.
This holds after a core reset too, so a loop filter that is still sending the rest of an interrupted frame never stalls.
Software writes ``CTRL.START`` only between loop-filter frames.

The frame's input ends with the last block of its last row.
Later blocks are discarded as above.
The frame ends when every write of the frame has received its response.
``IRQ_STATUS.FRAME_DONE`` is then set, and ``BYTES_USED``, ``TURN_MAX`` and ``SIDEBAND_COUNT`` are loaded in the same ``fclk`` cycle, no later than ``STATUS.BUSY`` falls.
Only in a frame that runs over a fabric reset can ``BUSY`` fall first (interface description, Clocks and resets).

Sideband check
~~~~~~~~~~~~~~

The gatherer counts blocks, tiles and rows itself, from the geometry and the row order, and uses only its own counts.
It compares each block's ``smp_plane``, ``smp_tile_x``, ``smp_tile_y`` (the row within its plane) and ``smp_row_end`` (high on the last block of a row only) with its counts.
A difference sets ``IRQ_STATUS.SIDEBAND`` and increments ``SIDEBAND_COUNT`` once for the block, however many fields differ, and the block is still taken at the counted position.
Blocks discarded outside a frame are not checked.


Rate control
------------

State
~~~~~

The controller keeps ``B``, the bytes remaining, which starts at ``BUDGET``, ``T``, the tiles in the coming row and all rows after it, and ``R``, the rows still to come including the coming one.
Each tile's chosen cost is taken from ``B``, and after a row's last tile its padding ``pad`` is taken too.

Targets
~~~~~~~

At the start of each row (plane ``p``, width ``W``):

1. Spare bytes ``S = max(0, B - 2T - 31R)``.
2. ``RT = floor((2^32 - 1) / T)``, computed during the row before.
   ``T`` lies between 16 and ``2 * 480 * 2047`` (1,965,120), so it fits in 21 bits and ``RT`` in 28 bits.
3. Base share ``base = min(floor(S * RT / 2^16), 2^24 - 1)``, the spare bytes per tile in units of 2^-16.
4. In the first row of each plane, every tile's share is ``floor(base / 2^16)``.
5. Otherwise the weights ``w_j`` are the costs at the reference step of the row above (the previous row of plane ``p``), and ``SW`` is their sum (at least ``3W``).
   A cost is at most 99 bytes, so ``SW`` is at most ``99W`` (47,520), fits in 16 bits, and ``e`` below lies between 5 and 15.
   Let ``e = floor(log2(SW))``, and ``n = SW << (9 - e)`` for ``e <= 9`` or ``n = SW >> (e - 9)`` for ``e > 9``, so that ``512 <= n <= 1023``.
   The table entry is ``RW = floor(2^26 / (n + 1))``, one of 512 entries indexed by ``n - 512``.
   Then ``WR = floor(W * RW / 2^(e + 1))``, ``G = floor(base * WR / 2^16)``, and tile ``j`` has share ``floor(G * w_j / 2^16)``.
6. The target of tile ``j`` is ``2 + min(share_j, 253)`` bytes.

Every rounding is downwards.
Because ``n + 1 > SW / 2^(e - 9)``, ``RW * 2^-(17 + e)`` never exceeds ``1 / SW``, and ``WR`` never exceeds ``2^16 * W / SW``.
The relative error of the reciprocal lies between 0 and -0.2% (one part in 512 from the truncated index, and 2^-16 from the entry).

Budget bound
~~~~~~~~~~~~

The shares of a row add up to at most ``S * W / T``.
A row therefore spends at most ``2W + S*W/T + 31`` bytes, and ``B - 2T - 31R`` cannot fall below zero from one row start to the next.
The frame's row streams, padding included, never exceed ``BUDGET``.
The minimum budget of ``2 * T_frame + 31 * R_frame`` bytes is the smallest for which this holds with floor codes alone.

Reference step
~~~~~~~~~~~~~~

The controller keeps, for each plane, the row's sum of candidate costs at every step, so the reference step can change at any row boundary.
``REFSTEP`` values of ``N_STEPS`` and above act as ``N_STEPS - 1``.

Turnaround
~~~~~~~~~~

The rate-loop turnaround runs from the cycle in which a row's last tile is chosen (cycle 0) to the cycle in which the next row's first tile can be chosen, and is at most 10 cycles.
``TURN_MAX`` reports the longest turnaround of the last frame in core cycles.

Cycle 0 is the cycle in which the row's last tile is chosen, and the next row's first tile can be chosen in cycle 8.
``TURN_MAX`` counts from cycle 0 to the first cycle in which the next row's first target is at the chooser; the first row of a frame is not counted.

After a row's last block the sample port takes no block for ``ROW_GAP_CYCLES`` (4) core cycles, which places the rate-loop turnaround between rows.
The next row's first tile then reaches the chooser when its target is ready, so ``smp_ready`` falls inside a row only while the packer or a size-map buffer holds the pipeline.
Neither does while the system cache takes every address and beat at once and answers at once, whatever the widths of the two planes and ``RATIO`` (Memories, Size-map buffers).

===== ===========================================================================================
cycle rate controller
===== ===========================================================================================
-1    the last tile enters the chooser, its costs complete the row sums, ``REFSTEP`` is sampled and ``SW`` of the coming row is selected
0     last choice; ``e`` and ``n`` from ``SW``
1     the chosen cost completes the row's bytes, ``u = ceil(rowbytes / 32)``; ``RW`` from the table
2     ``S * RT = P - 32u * RT`` in carry-save form; ``W * RW`` in carry-save form; ``B`` is reduced by ``32u``
3     ``base``, which is 0 when ``S`` is negative; ``WR``
4, 5  ``G``, or ``base`` in the first row of a plane
6, 7  ``share + 2`` of the first tile, limited to 255
8     first choice of the next row
===== ===========================================================================================

``P = (B - 2T - 31R) * RT`` of the coming row is formed during the row, after ``B`` of the row start is known, by a sequential multiplier in 33 cycles.
``RT`` is divided out one row earlier, in 32 cycles, so both fit in the 57 cycles that a row of 16 tiles takes at least.
At frame start ``RT`` of the first row is divided first, and the first choice waits about 80 cycles after the start.
``REFSTEP`` is sampled in the cycle in which the row's last tile enters the chooser, which is cycle -1 or earlier, and the same value selects the weights of the coming row.

The chooser holds a tile until its target is valid and the packer is below its high-water mark, and, for a row's first tile, its size-map buffer is free.
``hold`` rises in the cycle after the tile at the chooser is seen waiting while the next tile is complete at the quantizers, and one cycle after ``pack_full``.
Tiles chosen before ``pack_full`` was seen still reach the packer, at most four tiles.
The quantizers keep the coefficients of three tiles and code the chosen step again after the choice, which needs fewer registers than keeping the codes of every step.


Memories
--------

Every macro is single ported with one cycle of read latency and stands behind a wrapper (``mrfc_sram_cost``, ``mrfc_sram_fifo``, ``mrfc_sram_map``).
Read data is valid in the cycle after a read and is not used later.

========================= ===================== ===== ==============================================================
use                       macro                 count organization
========================= ===================== ===== ==============================================================
row-above costs           ``fakeram_256x64``    4     two per plane, column bit 8 selects the macro, candidate ``k`` in bits ``8k+7`` to ``8k``
packing FIFOs             ``fakeram7_64x256``   8     four per plane, word ``w`` in macro ``w mod 4``
size maps                 ``fakeram7_256x32``   2     one row each, used in turn by the rows of the frame, two entries a word
========================= ===================== ===== ==============================================================

A cost SRAM column is read before it is written within a tile's four cycles, so the row above is used before this row replaces it.
Each beat of a size map is written out as soon as its eight words are written, or the row's last entry is, so a row's map leaves during the row, one beat every 16 tiles.
The eight reads of a beat give way to a write of the same SRAM, which the packer signals one cycle ahead.
A size-map buffer is refilled only after the last beat of its row has left: the first tile of a row waits at the chooser until its buffer (the row's number in the frame, modulo 2) is free.
Without a stall of the system cache a buffer is free before the row after next needs it, whatever the widths of the two planes and ``RATIO`` (Size-map buffers, below).

Size-map buffers
~~~~~~~~~~~~~~~~

This bound is derived from the RTL for a system cache that takes every address and beat at once and raises ``axi_bvalid`` one cycle after each burst's last beat; no run measures it.
Cycles are core cycles, counted from the cycle in which a row's last tile is chosen (cycle 0, as under Turnaround), so the bound holds at 1.0 GHz and at the grade's 1.2 GHz alike.

The next row is at least 16 tiles wide, its first tile is chosen in cycle 8 at the earliest and, while no tile has been held, its tiles are chosen at least four cycles apart, so its last tile is chosen in cycle 68 or later and the first tile of the row after next can be chosen in cycle 76 or later.
The chooser sees a buffer free two cycles after its last beat is sent (the beat count, then the registered ``map_free``), so the last beat must be sent by cycle 74.

Steps of a map beat:

- A tile chosen in cycle ``c`` reaches the packer in cycle ``c + 7``, and the map word that holds its entry is written in cycle ``c + 8`` when the tile is in an odd column or the row's last. The master sees a beat complete in the next cycle and starts its eight reads in the cycle after, or two cycles after the beat that it holds is sent.
- The reads go one a cycle, and each read that meets a write of the same SRAM gives way for one cycle. The beat is requested 11 cycles after its first read, plus one cycle for each read that gave way (read, capture, then the ready and request registers).
- The round robin grants the beat after at most one row-stream burst of each plane, and two grants are at least two cycles apart, since ``axi_awvalid`` stays high in the cycle after a grant.
- The W port fetches one word a cycle in grant order, and a beat is sent three cycles after it is fetched.

Steps of the row streams:

- A tile chosen in cycle ``c`` pushes its words into its plane's FIFO in cycles ``c + 10`` to ``c + 13``, at most one a cycle. The row's last partial word is pushed in cycle 14, and the row's descriptor reaches the master in cycle 14.
- A word is counted two cycles after its push while the W port does not read that FIFO. A burst is requested in the cycle after its words are counted and granted in that cycle when the address channel is free.
- Each burst is retired within seven cycles of the fetch of its last beat. Around a row's end at most the row's last two bursts, a part split at a 4 KB boundary, a map beat and the next row's first burst are in flight, fewer than the 8 that stop the grants.

The latest case is a row of ``16k + 1`` tiles: the entry of column ``16k - 1`` completes beat ``k - 1`` in cycle 4 and the last entry, in cycle 8, opens beat ``k``, so two beats are left at the row's end and the first is complete only four cycles before the last entry is written.
Any other width leaves one beat at the row's end or completes beat ``k - 1`` earlier, and gives the same bound or a lower one.
The beats of the other buffer have all been sent by cycle -2, by the same bound for the row before, whose last tile was chosen 72 cycles or more before cycle 0.

===== ==========================================================================================================
cycle event, row of ``16k + 1`` tiles (from cycle 18 on, the latest cycle)
===== ==========================================================================================================
4     entry of column ``16k - 1`` written: beat ``k - 1`` complete
6     first read of beat ``k - 1``; its read in cycle 7 gives way to the write of the row's last entry in cycle 8
18    beat ``k - 1`` requested, and granted by cycle 20 after at most one burst of this row
33    last word of this row's stream that is ahead of beat ``k - 1`` fetched
34    beat ``k - 1`` fetched
37    beat ``k - 1`` sent
39    first read of beat ``k``; none gives way, since the row has no more entries
50    beat ``k`` requested
52    beat ``k`` granted, behind at most one burst of the next row that was granted two or more cycles earlier
67    beat ``k`` fetched, after at most 14 beats of that burst
70    beat ``k`` sent
71    buffer free
72    ``map_free`` seen by the chooser
76    earliest choice of the first tile of the row after next
===== ==========================================================================================================

Cycles 33 and 34 hold whatever the widths, tile costs and strides.
Let the run of fetches that holds beat ``k - 1`` start with a grant in cycle ``g``, after a cycle in which the W port is idle; ``g`` is 17 at the latest if the run holds any word of the row, since every word of the row is counted by cycle 16 and the row's descriptor is known by then.
At most 16 of the row's words are counted in cycle ``g - 1``, since a burst is granted in the cycle after its words are counted, and at most ``17 - g`` more are pushed from cycle ``g - 2`` to cycle 14.
The port fetches one a cycle from cycle ``g + 1``, so it has fetched every word of the row and beat ``k - 1`` by cycle ``g + 16 + (17 - g) + 1 = 34``.
The next row's first word is pushed in cycle 18 at the earliest, so no burst of it is granted before cycle 21, after beat ``k - 1``.

Cycle 67 holds because at most one burst can be ahead of beat ``k``.
The row's words have all been fetched by cycle 34, and the plane that the next row does not use holds no word that is not granted.
Each burst of the next row after its first needs 16 more words, pushed one a cycle, so it is granted at least 16 cycles after the burst before, which has been fetched by then.
The one burst ahead at beat ``k``'s grant was granted two or more cycles before it, so at most 14 of its 16 beats are left; the round robin grants beat ``k`` at most two cycles after its request.
Other widths can request beat ``k`` before cycle 35, while the row's last words are still ahead; it is then fetched by cycle 51.

The last beat is therefore sent by cycle 70, and the chooser sees the buffer free in cycle 72, four cycles before cycle 76.
From the write of the row's last entry (cycle 8) the buffer is free at most 63 cycles later, and the first tile of the row after next reaches the chooser at least 68 cycles later.
The master also holds a row's first tile while more than two row descriptors wait in its queues; at cycle 76 none waits, since this row's last burst has been granted and the next row's descriptor is pushed only at that row's end.


Units
-----

All units are on ``clk`` except ``u_regs``.
Every unit registers the synchronized reset once before using it, and every register except the reset synchronizers takes its reset synchronously.

Hold
~~~~

``hold`` is one register in ``u_choose``.
While it is high, the gatherer, the Haar stage, the quantizers and the chooser keep their state (their clock gates are disabled).
It is raised while the chooser waits for a row's targets, while the packer reports a FIFO above its high-water mark, and while a row's first tile waits for its size-map buffer.
``smp_ready`` is a register, and the gatherer's skid buffer takes the blocks that were already offered.

Unit boundaries
~~~~~~~~~~~~~~~

Tiles travel with a tag: plane, column, row within the plane, and the flags first tile of a row, last tile of a row and last tile of the frame.

===================== ========================================================================================================
boundary              what crosses it
===================== ========================================================================================================
gather to Haar        one block a cycle, with its index in the tile and the tile's tag
Haar to quantizers    one group of 16 coefficients (12 bits each) a cycle, groups 0 to 3 of a tile in order, with the tag
quantizers to chooser each tile's ``N_STEPS`` costs; then, on the chooser's request, the chosen step's groups
chooser to packer     four cycles a tile: header, group width, 16 fields of 12 bits (only ``w`` bits used), tile cost, tag
chooser to rate       every tile's candidate costs and chosen cost; the next tile's target back
packer to FIFOs       256-bit words per plane; high-water back to the chooser
packer to AXI         a descriptor per row (plane, row, word count, last row of the frame), and each size-map write with its plane, row and row end, flagged a cycle ahead
FIFOs and maps to AXI fill counts and read ports
registers and core    frame settings and start, the reference step, status events and counters, through ``u_regs``'s crossings
===================== ========================================================================================================


Clocks, resets and modes
------------------------

Clocks
~~~~~~

========= ======= ======== ====================================================================
clock     pin     period   registers
========= ======= ======== ====================================================================
``clk``   west    1.0 ns   the pass-through stations, the SRAMs and every unit other than ``u_regs``
``fclk``  east    2.5 ns   ``u_regs`` (AHB-Lite slave, register file, interrupt, fabric side of the crossings)
========= ======= ======== ====================================================================

Both clocks have a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
They are asynchronous to each other.
Every path between them starts or ends in a crossing of ``u_regs``, and these paths are bounded by a maximum delay of 1 ns and have no hold check.

Modes
~~~~~

======== ============== ============= ================ ================
mode     ``test_mode``  ``scan_en``   ``clk``          ``fclk``
======== ============== ============= ================ ================
func     0              0             1.0 ns           2.5 ns
shift    1              1             10 ns            10 ns
======== ============== ============= ================ ================

In shift the tester drives both clocks at 10 ns, and they stay asynchronous.
The crossings keep the exceptions they have in func, because timing the two clocks as one would check fclk-to-clk paths against two unbalanced trees.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``frst_n`` each pass through a ``mrfc_reset_sync`` in their own domain (``u_core_reset`` on ``clk``, ``u_fabric_reset`` on ``fclk``).
Its two flops clear as soon as the pin falls and release two edges after the pin rises.
Each unit registers the synchronized reset once more in its unit reset register and uses that copy as a synchronous reset, so no reset net has to cross the die in one cycle.
In ``test_mode`` the synchronizer is bypassed and the pin drives the unit reset registers, which gives the tester direct control of both resets.

The interface description (Clocks and resets) states what each reset clears, alone and together, and how the ports behave meanwhile.
The following rules complete it:

- A clock gate is enabled whenever its unit reset register is high.
  A register that has a reset value must see a clock edge during the reset, even when its gate would otherwise open only on an accepted block or while ``hold`` is low.
- The ``BUSY`` and ``CORE_RESET`` synchronizers of the fclk domain take no reset.
  ``STATUS`` is then correct in the first access after ``frst_n``, and no start can be accepted while a frame runs.
- The fabric reset clears the register file, the start check, and the requests and acknowledge synchronizers of the start and ``REFSTEP`` copies, at the second ``fclk`` edge after ``frst_n`` falls.
  The core reset, as seen in the fclk domain, clears the start check and drops both requests.
- A start or ``REFSTEP`` copy that the register block launched before ``frst_n`` fell completes with the values that were checked.
  Its request stays high until that second edge, at least two ``fclk`` cycles (5 ns), which is longer than the three ``clk`` cycles in which the core takes a request (3 ns at 1.0 GHz, 2.5 ns at 1.2 GHz).
  The shadow registers that hold the checked values and the ``REFSTEP`` value in flight take no reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The interface description gives 40 ns for each reset, with both clocks running.
Every register with a reset value clears at the second edge after the pin falls.
The synchronizer output falls at once, the unit reset register rises at the first edge and the register clears at the second.
The reset reaches all stages of a pipeline in the same cycle and is not passed down from stage to stage, so the depth of the deepest pipeline (the quantizers' tile store) adds nothing.
Registers without a reset value hold only data that is qualified by a register that has one.

The longest chain is a core reset alone while the register block has a request in flight.
The table gives its steps, with one extra fclk cycle for the unknown phase between the clocks.

========== ===================================================================================
time (ns)  step
========== ===================================================================================
2.0        core registers cleared (two ``clk`` edges)
10.0       ``CORE_RESET`` seen in the fclk domain (phase, two synchronizer flops, one register)
3.0        idle request level reaches the core's synchronizers (two flops, one register)
15.0       total
========== ===================================================================================

A fabric reset alone is shorter, since it reaches the core side of the crossings after three ``fclk`` and three ``clk`` cycles (10.5 ns).
The 40 ns minimum covers the longest chain more than twice.
After the pin rises, the core leaves reset at the third ``clk`` edge and the register block at the third ``fclk`` edge.

Scan
~~~~

Full scan has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location after the first global placement.

========= ====================== =======================================
chains    clock                  contents
========= ====================== =======================================
0 to 6    ``clk``                all ``clk`` flops, balanced in length
7         ``fclk``               all ``fclk`` flops
========= ====================== =======================================

No chain passes between the two trees, and no chain ends on the first stage of a synchronizer.
The clock gates take ``scan_en`` as their test enable, so every gated clock runs during shift.
The four reset synchronizer flops are the only flops outside the chains.
They keep their asynchronous clear, which no ASAP7 scan flop offers, and ``test_mode`` bypasses them.
From release 1.3, unused spare flops also stay outside the chains, since their clock is tied low.
A spare flop that a change uses is chained like any other register.


Sizes and budgets
-----------------

Packing FIFO depth
~~~~~~~~~~~~~~~~~~

A tile costs at most 99 bytes and takes four cycles, so the packer writes at most 24.75 bytes a cycle, or 0.77 of a 256-bit word.
The AXI master reads up to one word a cycle, and a burst is issued once its words are in the FIFO.
In steady state the FIFO therefore holds at most about one burst (16 words), and a write stall is absorbed by filling it.
The 256 words of a plane's FIFO would last 256 / 0.77 = 331 cycles at the highest rate.

The packer cannot stop in the cycle the FIFO fills.
``hold`` is registered and stops only the chooser and the units before it, so the words still on their way must fit above the high-water mark.
These are up to two tiles past the chooser (198 bytes, 7 words), the packer's partial word and the four words of the skid buffer, 12 words in all.
The mark must therefore lie at least 12 words below full.
It is set at 224 words, skid included, 32 words below full.
With one burst already waiting, 208 words are left for a stall.
A stop of the address channel, the data channel or both is absorbed for at least these times before ``smp_ready`` falls:

=================== ================ ====================
tile cost (bytes)   words a cycle    stall absorbed
=================== ================ ====================
99                  0.77             269 cycles
50                  0.39             532 cycles
25                  0.20             1,065 cycles
=================== ================ ====================

Write bandwidth
~~~~~~~~~~~~~~~

At most 8 bursts are outstanding, so the sustained write rate depends on the time from a burst's address to its response.
A 480-tile row at 99 bytes a tile is 47,520 bytes, which are written in about 105 bursts (93 of 16 beats, plus the splits at 4 KB boundaries) with 30 one-beat map bursts among them.
That is 135 bursts in the 1,920 cycles of the row, so each burst may hold its slot for at most 8 x 1,920 / 135 = 114 cycles on average.
At 25 bytes a tile the row takes 57 bursts and the limit is about 270 cycles.
A longer average response time at the highest cost fills the FIFO and lowers the input rate below one tile per 4 cycles.

Cells and die
~~~~~~~~~~~~~

The planned size is the count of the first synthesis at ``N_STEPS`` = 4.
The requirements estimate about 50,000 cells at ``N_STEPS`` = 6, but every allowed ``N_STEPS`` lies above that figure.
The first synthesis (RTL of commit 7a604d2) gave 97,913 cells at 6 steps and 83,445 at 4, the nearest value, which was chosen.
No logic was added or removed to move the count.
The sign-off limit of 100,000 cells is a ceiling, not a plan.

The synthesis of the release (commit c694e0e) has 83,222 logic cells, or 83,658 with buffers and tie cells, of which 18,635 are registers, besides the 14 macros.
They are divided among the units as follows:

=================================== ============= ==================
unit                                logic cells   buffers and ties
=================================== ============= ==================
``u_quant``                         38,883        296
``u_rate``                          11,512        5
``u_pack``                          6,714         33
``u_axi``                           6,336         7
``u_regs``                          4,526         2
``u_haar``                          4,149         0
``u_fifo0``                         3,472         3
``u_fifo1``                         3,465         3
``u_gather``                        1,590         2
``u_choose``                        1,414         0
``u_pass``                          1,110         0
``u_map``                           24            0
reset synchronizers, top level      27            85
total                               83,222        436
=================================== ============= ==================

The quantizer bank is 47% of the logic.
It contains five quantizers of 16 multipliers each: one trial quantizer for each of the four steps and a fifth (``u_recode``) that codes the chosen step again.
The recoder takes the coefficients from a store of three tiles in the bank (12 entries of 192 bits, 2,304 flops).
Each multiplier takes an 11-bit magnitude by the 17-bit reciprocal as two partial products, by bits 8 to 0 and by bits 16 to 9, which are registered in one stage and added in the next.
A trial quantizer holds 524 flops and costs about 6,500 cells, the difference between 6 and 4 steps in the first synthesis (51,937 and 38,888 cells in ``u_quant``).

The layout adds buffers, so the routed design of c694e0e has 108,039 cells besides the 14 macros, 9,250 tap cells and the fill.
Of these, 82,701 carry a unit name, 14,236 are hold buffers, 9,818 are other repair and port buffers, 1,216 belong to the clock trees and 68 are top-level cells.

The die follows from the synthesized netlist with every flop counted as its scan twin.
Macro areas are taken from their abstracts, and the cell row is that of the release netlist.

======================================= ========== ============ ====================
item                                    count      area (um2)   estimate (um2)
======================================= ========== ============ ====================
cells with scan flops                   83,658     14,171       7,600 (50,000 cells)
``fakeram7_64x256``, 33.25 x 46.80 um   8          12,449       12,449
``fakeram_256x64``, 16.72 x 42.00 um    4          2,809        2,809
``fakeram7_256x32``, 8.36 x 42.00 um    2          702          702
total                                              30,131       23,560
======================================= ========== ============ ====================

Utilization counts all cell and macro area over the core.
At 52% the release netlist would need a core of 30,131 / 0.52 = 57,945 um2.
The outline was fixed at RTL freeze by the same calculation on the frozen netlist.
With a margin of 1.08 um all round and the north-south side 1.4 times the east-west side, the core is 3,762 sites of 0.054 um by 1,057 rows of 0.27 um, 203.148 x 285.390 um (57,976 um2).
The die is 205.308 x 287.550 um (59,036 um2, north-south side 1.401 times the east-west side), and the floorplan of the release reports 51.97%.
The estimate had given 180 x 252 um.
After routing the standard cells of the layout of c694e0e take 16,212 um2 and the tap cells 270 um2, which with the macros fill 56.0% of the core.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 64dcee4, and the outline was then fixed from its synthesized scan netlist as derived above.
The outline stays fixed whatever the netlist does later.
A later RTL change needs a reason from a report, a review or a failing test.
One change has been made since, in commit e96f5cd: the register block ends a frame that it found from the run state after a fabric reset when the run state falls, because ``test=resets`` showed ``BUSY`` stuck high after a release of ``frst_n`` near a frame end (review item R33).

North-south tracks
~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, so over them the buses run on M5 and M7 only.
The open strips add M3.
These are channels A and B (18.0 um each), the strip between columns c1 and c2 (18.2 um) and the strips at the west and east edges of the core (8.0 um each).
The four FIFO columns take 133 um and the strips the other 70.1 um of the 203.148 um core.
The counts below are the vertical tracks of the routing grid in the layout of c694e0e, before power straps.

========= ========= ===================== ======================
layer     pitch     over the macros       in the open strips
========= ========= ===================== ======================
M3        36 nm     blocked               1,949
M5        48 nm     2,772                 1,460
M7        64 nm     2,077                 1,097
total               4,849                 4,506
========= ========= ===================== ======================

============================================== ======== ==============================
bus                                            wires    route
============================================== ======== ==============================
pass-through                                   277      over column c3
FIFO write buses, two planes                   512      channels A and B
FIFO read buses, two planes                    512      over each plane's columns
control and configuration (estimate)           200      spread
total                                          1,501
============================================== ======== ==============================

The buses take 16% of the 9,355 tracks before straps.
The M5 and M7 straps cover about 230 and 320 tracks (those within half a pitch of a strap), and the buses then take 17% of what is left.
The densest column is c3, which carries the pass-through and about half of plane 1's read bus, 405 wires over its 1,212 tracks (33%), or 1,149 tracks (35%) beside its straps.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers.
What is left inside the block is the period less the port delay and the 30 ps setup uncertainty, and the skew at port registers (at most 30 ps) is taken from it.

=================== ======== ============ ============= ======================
interface           clock    in / out     left inside   flop distance to pin
=================== ======== ============ ============= ======================
sample input        clk      350 / 400 ps 620 / 570 ps  30 um
AXI4 write          clk      550 / 550 ps 420 / 420 ps  30 um
pass-through entry  clk      500 ps in    470 ps        20 um
pass-through exit   clk      450 ps out   520 ps        20 um
AHB-Lite, ``irq``   fclk     1.25 ns      1.22 ns       30 um
scan (shift)        10 ns    4.0 / 4.0 ns 5.97 ns       no limit
=================== ======== ============ ============= ======================

The scan row covers ``scan_in`` and ``scan_out``.
``scan_en`` has no budget, because it is held by case analysis in both modes (1 in shift, 0 in func).
The layout's own constraints time its tree against ``clk`` with no input delay, so that it settles within one ``clk`` period.

Every output is driven straight from a flop.
The pass-through stations are held to 20 um so that the span between them, 285 um in the bus plan of the layout of c694e0e, has the whole cycle.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of 0.63 V, 18.9 mV on each rail, judged at SS.
At TT the same power draws less current against a larger limit, so a grid judged there would read about 0.35 points low.
The macro figures are estimates given by the targets.

======================================== ======= ========== ==============
macro                                    count   power      current
======================================== ======= ========== ==============
``fakeram7_64x256``                      8       4 mW each  50.8 mA
``fakeram_256x64``                       4       4 mW each  25.4 mA
``fakeram7_256x32``                      2       2 mW each  6.3 mA
total                                    14      52 mW      82.5 mA
======================================== ======= ========== ==============

Cell power comes from the activity of the workload run.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

Cells are LVT, and SLVT cells are used only where timing needs them.
SLVT cells (names ending in ``_SL``) must be at most 32% of all cells in the final netlist.


Floorplan
---------

Regions
~~~~~~~

The die is 205.308 um east-west by 287.550 um north-south.
The data flow runs from the sample port in the southwest, through the datapath in the south region and the FIFO field, to the AXI master in the north band.
The macros, the station fences and the pin ranges are set by the floorplan script, and the cells of each unit are placed by the placer.
The coordinates below are those of the layout of c694e0e.

============== ================ ===============================================================================================
region         y (um)           contents
============== ================ ===============================================================================================
north band     239.6 to 287.55  the two size-map SRAMs at the west end (x 9.1 to 37.8, MY and R0 facing a 12 um channel), the AXI master under the AXI pins, pass-through station 1 fenced under the entry pins (x 164.3 to 194.8, y 279.7 to 286.5)
FIFO field     140.7 to 239.6   two rows of four ``fakeram7_64x256`` 5.3 um apart, in columns c0 (x 9.1, MY), c1 (x 60.3, R0), c2 (x 111.7, MY) and c3 (x 163.0, R0), with channel A (x 42.3 to 60.3) and channel B (x 145.0 to 163.0), which hold their plane's write skid, read multiplexers and read registers
south region   0 to 140.7       the four cost SRAMs in two facing pairs (x 61.6 to 78.3 MY and 98.3 to 115.1 R0, at y 6.0 and 53.5), the gatherer and Haar stage beside the sample pins, the quantizer bank, chooser, rate controller and register block, pass-through station 2 fenced over the exit pins (x 164.3 to 194.8, y 1.1 to 7.8)
============== ================ ===============================================================================================

Plane 0's FIFO is in columns c0 and c1 around channel A, and plane 1's in c2 and c3 around channel B.
In R0 the macros have their pins on the west edge, on M4. They are placed R0 or MY only so that the pins face a channel or the logic they serve.
The die is 36.3 um wider than the FIFO field, and the floorplan script shares the excess between the edges (9.1 um each) and the strip between c1 and c2 (18.2 um).

The cells of the routed layout of c694e0e lie as follows (runs/units.png).
The gatherer is at the west edge beside the sample pins, and the Haar stage runs along the south edge from the southwest corner.
The quantizer bank fills most of the south region around the cost SRAMs, and the chooser lies along its north side and beside the rate controller.
The rate controller is east of the cost SRAMs, between them and the register block, which lies at the east edge beside the AHB-Lite pins.
The packer is in channel A and the strip between c1 and c2, from the bottom of the FIFO field up into the north band.
Each FIFO's logic lies mostly in its own channel, and the AXI master is in the north band with part of its logic in channel B and beside the register block.

Pass-through
~~~~~~~~~~~~

The pass-through runs straight from its north pins to its south pins over column c3 on M5 and M7, so no span passes a macro halo sideways.
Station 1 is fenced within 20 um of the entry pins and station 2 within 20 um of the exit pins.
The FIFO write buses rise from the packer into channels A and B, and the read buses continue north over each plane's macros to the AXI master.

Pins
~~~~

North and south pins are on M5, west and east pins on M4.
The floorplan script fixes every signal pin at the layer, shape and position that the pin file ``flow/pins.csv`` gives.
That file is generated from the final layout of Release 1.0 (commit 163e798), so the order and positions below stay as released whatever the netlist does.

======= ==========================================================================================
edge    pins
======= ==========================================================================================
north   AXI4 write master (x 39.9 to 164.3), pass-through entry (x 166.3 to 192.8)
south   pass-through exit (x 166.3 to 192.8)
west    sample input (y 2.0 to 89.5), ``rst_n`` (y 99.0), ``clk`` (y 100.0)
east    AHB-Lite, ``irq``, scan and test controls, ``fclk`` and ``frst_n`` (y 2.0 to 136.5)
======= ==========================================================================================

The pass-through pins are on a 0.096 um pitch, centred on column c3, from the west in the order ``valid``, ``last``, ``resp``, ``id`` and ``data``, each from bit 0.
Every exit pin lies straight below its entry pin.

Power grid
~~~~~~~~~~

Rails are on M1 and M2.
Straps run on M5 (vertical), M6 (horizontal) and M7 (vertical).
The M5 straps also cross the macros to reach their M4 supply pins.
M6 keeps its full pitch over the FIFO field, because it carries no north-south bus and it feeds the M5 straps that reach the macros.
Only M5 and M7 are thinned where the buses run.
A mesh on M8 and M9 carries the current, and these two layers carry no signals.
Bumps are on a 50 um pitch, and each is modelled as the points of the M9 straps under a 16 um pad.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built from the pin on the west edge at y 100 by the tree builder, with clock wires estimated on M5.
A hand-built trunk is not used, because it leaves the gated branches unbalanced.
The SRAM clock pins are left off the tree while it is built and are then joined to it, so macros and flops share one balanced tree.

====================================== ==========
aim (at SS and FF)                     value
====================================== ==========
insertion delay                        under 300 ps
skew at port registers                 at most 30 ps
====================================== ==========

The ``fclk`` tree serves the register block alone, from its pin on the east edge.


Speed grade at 1.2 GHz
----------------------

The speed grade ``mrfc_1g2`` has the function, ports, pins, outline, macros and bumps of ``mrfc`` and runs ``clk`` at 0.8333 ns.
It is built from the same RTL with the define ``MRFC_1G2``, its own design file (``designs/mrfc_1g2.json``), its own top SDC files (``constraints/mrfc_1g2_func.sdc`` and ``mrfc_1g2_shift.sdc``, with every crossing and asynchronous bound at 833.3 ps), and its own flow settings (``flow/mrfc_1g2/level.mk`` and ``settings.tcl``), which ``mrfc`` never reads.
The grade keeps one tile every 4 cycles, the pass-through at exactly 2 cycles, the turnaround of 8 cycles, every port budget in ns and every pin of ``flow/pins.csv``.

The plan for the grade was drawn from a first look at the release layout timed at 0.8333 ns (run record *Timing of the release layout at 0.8333 ns*), whose netlist had been synthesized for 1.0 ns.
Synthesis sizes every carry network and port path from the clock it is given, so the grade's own synthesis was placed and clock-built first, as its baseline, and a stage or restructure is written only for a class that misses by more than 5% of the period (41.7 ps) at placement (run record *Class timing of the 1.2 GHz baseline*).

Fixes by class
~~~~~~~~~~~~~~

Every slack is func setup at SS in ps, the worst path of the class.
The first look column is the release layout at 0.8333 ns; placement has ideal clocks, and after the tree the clocks propagate and the port delays count from the mean arrival.

=============================== ========== ========= ========== ============================================ =======
class                           first look placement after tree fix planned from the first look              verdict
=============================== ========== ========= ========== ============================================ =======
quantizer partial products      -142.0     -31.5     +13.9      one pipeline stage in every multiplier       dropped
rate controller                 -99.1      +24.6     +30.1      schedule, and row work in two cycles         dropped
AXI master internal             -90.9      +20.7     +33.8      restructure                                  dropped
AXI inputs (``axi_wready``)     -103.2     +0.6      +8.8       port stage                                   dropped
AXI input ``axi_awready``       -0.7       +158.0    +47.5      a single gate into a clock gate              dropped
sample port (``smp_*``)         -59.0      +35.8     +39.0      port stage for the sideband                  dropped
AXI write address outputs       -29.1      -9.4      +48.9      port flops at the pins                       dropped
AXI write data outputs          +37.1      +86.7     +59.6      port flops at the pins                       dropped
pass-through entry              +35.3      +232.7    +56.6      none, station 1 stays fenced                 kept
packer                          -55.4      +68.4     +67.5      restructure                                  dropped
=============================== ========== ========= ========== ============================================ =======

No class misses by more than 41.7 ps at placement, so the grade keeps the released pipeline, rate loop and port stages, and ``MRFC_1G2`` selects no logic of its own.
The quantizers' partial products miss by 31.5 ps over 9 endpoints at placement and the ``axi_awaddr`` outputs by 9.4 ps over 4; both pass after the tree and its repair.
The grade therefore adds no flop: the quantizer stage of 6,520 flops, the rate loop's ninth cycle, the six-entry beat buffer and the port stages of the first plan are not built.
The W channel changes only after a handshake seen at the pin, as in the release, and no port flop's clock is moved early, so the paths from ``axi_wready`` and ``axi_awready`` into ``axi_wvalid``, ``axi_awvalid`` and the W register's clock gate keep the mean arrival.
The AXI inputs keep the least margin: ``axi_wready`` +8.8 ps after the tree, and ``axi_awready`` +47.5 ps.
The sample port's sideband inputs alone keep +131.9 ps at placement, and the pass-through entry keeps station 1 fenced at its pins.

Rate loop at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~

The released schedule (section Turnaround) stands at 0.8333 ns.
Each step's worst func setup slack at SS at placement, by the registers that it writes (run record *Class timing of the 1.2 GHz baseline*):

===== ================================================ ==========
cycle step                                             slack (ps)
===== ================================================ ==========
-1    row sums complete, ``SW`` and ``REFSTEP`` taken  +56.4
0     last choice, ``e`` and ``n`` from ``SW``         +167.4
1     row bytes and ``u``, ``RW`` from the table       +71.8
2     ``S * RT`` and ``W * RW`` in carry-save form     +34.2
3     ``base``, ``WR``                                 +62.0
4     ``G`` in carry-save form                         +54.2
5     ``G``                                            +73.9
6     ``share + 2`` in carry-save form                 +40.7
7     target of the first tile                         +77.7
8     first choice of the next row                     +167.4
row   frame start, ``P`` and ``RT`` during the row     +24.6
row   weight reads and cost writes                     +198.7
===== ================================================ ==========

No cycle is added, so the turnaround stays 8 cycles of the 10 allowed and the row gap at the sample port stays 5 cycles.
No stage is added on the cost SRAM read.
After the tree the worst step is cycle 2 at +30.1 ps.

Clock tree
~~~~~~~~~~

The grade's tree is built with the release's settings.
The tree balances each gated branch against the ungated registers: the mean arrival behind each of the 72 clock gates of ``clk`` lies within -8.8 to +12.0 ps of the ungated mean at SS after the tree (-7.0 to +11.6 ps at FF), and within -11.3 to +10.7 ps routed.
The launch-late figures of 41 to 53 ps that the first look read behind clock gates are the late launch less the early capture of each worst path, which carries the 5% derates on both sides of the insertion before the reconvergence credit; they are not an imbalance of the gated branches.

The grade keeps the release's registers, so its insertion aim is the release's: at most 300 ps at SS on the routed design, for the register mean of ``clk``, because each path pays the late and early derates on its share of the tree, which the shorter period affords no better.
The skew of each port register against the mean arrival stays within 30 ps at SS and FF.

Floorplan
~~~~~~~~~

The outline stays 205.308 x 287.550 um with the release's macro places and pins.
The grade's floorplan figure comes from its own synthesized netlist with every flop as its scan twin: 52.71% of the core, against the release's 51.97%, because synthesis for the shorter period uses larger and faster cells (88,151 cells against 83,672).
The project's floorplan check holds the grade to 52.7% within a point.

Grid
~~~~

The grade keeps the release's bumps, M9 straps and every layer below M8.
With the release grid the grade's own layout reads VDD 2.87% and VSS 2.98% at the cost SRAMs, against 3%.
M8 carries the largest share of that drop, because only one M8 strap of a rail crosses each bump's pad and all the current that a bump sends sideways leaves through it (run record *Power grid of the 1.2 GHz grade*).
The grade's grid therefore adds, on every bump row, two M8 straps of that row's rail, 1.8 um wide across the core, 6.5 um either side of the row's pair and under the pad, so each bump feeds three M8 straps: 23 M8 straps a rail instead of 12.
M8 carries no signals, so the placement does not change.
The grade's layout then reads VDD 2.04% and VSS 2.02%, under the 2.7% aim.
M9 straps are not added, because every M9 strap is a supply pin of the abstract and the pins are held to the release's, and the halved M5 pitch over the SRAMs was left out because it changed the placement and gained nothing at the worst point.
The grade's abstract carries 23 M8 shapes on each supply pin, and the integration notes say so.

Released logic
~~~~~~~~~~~~~~

The grade changes no RTL file, so ``mrfc`` synthesizes as released.
``make check-release-netlist`` compares the netlist that ``mrfc`` builds with the hash recorded at release, and ``make check-release-placed`` its placed DEF, both in CI; ``make signoff`` compares the final DEF.


ECO 1: programmable AXI write attributes
----------------------------------------

ECO 1 lets software set the AXI4 cache attributes of the block's writes, one value for the row streams and one for the size maps, because the system cache allocates on each write's ``AWCACHE``.
It is a functional ECO on the routed database of ``mrfc`` as released in 1.0.2, and it is signed off as its own level, ``mrfc_eco1``, in release 1.2.
The grade ``mrfc_1g2`` does not carry it.

Function
~~~~~~~~

``AXI_ATTR`` is a read-write register at 0x07C in the fabric domain.

========== ============== =====================================================================
bits       field          use
========== ============== =====================================================================
3 to 0     ``ROW_CACHE``  ``AWCACHE`` of every row-stream burst (IDs 0 and 1)
7 to 4     ``MAP_CACHE``  ``AWCACHE`` of every size-map burst (ID 2)
31 to 8                   read 0, writes ignored
========== ============== =====================================================================

It resets to 0x33, so a driver that never writes it gets the writes of the release (``AWCACHE`` 3, normal non-cacheable bufferable).
``AXI_ATTR`` is a frame setting.
An accepted ``CTRL.START`` copies it into the start copy with the other settings, and from there into the core copy through the same request and acknowledge, and every burst of the frame takes the core copy.
A write during a frame changes the register alone and applies from the next frame.

The start check also refuses a frame whose ``ROW_CACHE`` or ``MAP_CACHE`` holds one of the six values that AXI4 reserves for ``AWCACHE`` (4, 5, 8, 9, 12 and 13, where bit 1 is clear and bit 2 or bit 3 is set), and sets ``IRQ_STATUS.CFG_ERR`` within the same 12 ``fclk`` cycles as for the other checks.

``axi_awcache`` is a register of the AW channel.
It is loaded together with ``axi_awid`` at each grant, with ``MAP_CACHE`` of the core copy for a size-map burst and ``ROW_CACHE`` for a row-stream burst, so it is stable while ``axi_awvalid`` is high and the frame's first burst already carries the frame's value.

Resets
~~~~~~

Each reset alone leaves the other domain's copies as they are.

================== ============================ ==================================== ================================================
copy               clock                        ``frst_n`` alone                     ``rst_n`` alone
================== ============================ ==================================== ================================================
``AXI_ATTR``       ``fclk``, settings gate      0x33                                 kept
start copy         ``fclk``, start copy gate    kept                                 kept
core copy          ``clk``, core settings gate  kept, so a running frame keeps it    0x33
``axi_awcache``    ``clk``, ungated             kept                                 3, with ``axi_awvalid`` low
================== ============================ ==================================== ================================================

A fabric reset in the middle of a frame therefore leaves the frame's bursts with the value that its start copied, and the next frame starts with 0x33 unless software writes the register again.
A core reset in the middle of a frame abandons the frame as before.
The register keeps the value that software wrote, so the next accepted start copies it again and that frame's bursts carry it.
A read of ``AXI_ATTR`` in the first cycle after ``frst_n`` ends waits like any access and returns 0x33.

Netlist change
~~~~~~~~~~~~~~

The RTL and testbench changes are patches in ``eco/``, which ``make`` applies to copies in the build folder, so the released files stay as they are and ``make`` still rebuilds the released database with its hashes.
The patched RTL is synthesized with the released synthesis settings, and that netlist is the reference of the ECO's equivalence.

The change to the released netlist is written by hand as a script on the routed database and keeps every released register and its name.

============================== ====== ================================================================================
part                           flops  logic
============================== ====== ================================================================================
``u_regs.axi_attr``            8      write decode of 0x07C, reset to 0x33
``u_regs.shadow_axi_attr``     8      loaded with the other start copies
``u_regs.u_core.axi_attr``     8      loaded with the other core copies, reset to 0x33
``u_axi.axi_awcache``          4      loaded when ``axi_awvalid`` rises, by the kind of the granted burst
read leg                              ``AXI_ATTR`` OR-ed into bits 7 to 0 of the AHB read data register beside the old multiplexer
start check                           the pass register of the frame check also requires both fields legal
============================== ====== ================================================================================

The grant that loads ``axi_awcache`` is found from the released registers' next states: ``axi_awvalid`` rises only at a grant, because a grant needs ``axi_awvalid`` low, and bit 1 of the next ``axi_awid`` is set only for a size-map burst.
The next state of ``axi_awvalid`` arrives late in the cycle, so the reset is applied to the new and the held value first and the grant selects between them in the last gate before each ``axi_awcache`` flop.
The four tie cells that drove ``axi_awcache`` drive nothing afterwards and are removed.

Layout change
~~~~~~~~~~~~~

The change starts from the released routed database, and every released cell stays locked in its place.
New cells are placed near their loads, and the ``axi_awcache`` flops sit under their pins like those of ``axi_awid``.
Each new flop's clock pin joins a leaf of the branch that the patched netlist gives it: ``AXI_ATTR`` behind the register block's settings gate, the start copy behind the start copy gate, the core copy behind the core's settings gate, and ``axi_awcache`` on the ungated branch of ``axi_awid``.
The new flops are scan flops.
The sixteen ``fclk`` flops join chain 7, and the twelve ``clk`` flops go two each to chains 1 to 6, which then hold 2,532 flops against chain 0's 2,531.

The changed nets are routed incrementally.
Timing is then repaired at SS and FF on extracted parasitics, by buffers and by Vt swaps that keep a released cell's footprint, and the nets that the repair changed are routed in a second incremental round with antenna repair, before fill and GDS.

Targets
~~~~~~~

The ECO keeps every limit of ``mrfc``: setup and hold in both modes, slew, capacitance and fanout, the port budgets and skew, static drop at most 3% per rail and the outline.
Its own targets bound the change against the released database, as the sign-off command counts it.

================== ========== ==============================================================================
figure             target     reason
================== ========== ==============================================================================
cells added        250 most   28 flops, about 110 gates of the change and room for the repair's buffers
cells removed      4 most     the four tie cells of ``axi_awcache``
cells moved        0          every released cell is locked
cells resized      60 most    Vt swaps of released cells on the changed paths
nets rerouted      600 most   about 170 new and changed nets, with room for the repair's
================== ========== ==============================================================================

Spare cells and ECO 2 (release 1.3)
-----------------------------------

Release 1.3 gives the 1.0 GHz block its tape-out base, ``mrfc_spare``, which is ``mrfc_eco1`` with spare cells in its free sites, and proves the base on a change made in metal alone, ECO 2, level ``mrfc_eco2``.
The levels form a chain: ``mrfc`` (layout of 1.0.2), ``mrfc_eco1``, ``mrfc_spare`` and ``mrfc_eco2``, each a scripted stage on the final database of the one before.
Nothing of ``mrfc``, ``mrfc_1g2`` or ``mrfc_eco1`` changes, and their hashes stay.
``mrfc_spare`` is the database to tape out for the function of release 1.2, and ``mrfc_eco2`` is its metal-only revision.
The grade ``mrfc_1g2`` carries neither ECO 1, the spares nor ECO 2.

Spare clusters
~~~~~~~~~~~~~~

Function, RTL, testbench and synthesized netlist of ``mrfc_spare`` are those of ``mrfc_eco1``.
The stage adds spare cells and their tie cells, and no start cell moves, changes size or changes a connection.
Spares come in clusters, and every cell is of the LVT flavour (``_ASAP7_75t_L``) that 92% of the block's cells use, never SLVT.

========== ================= ===== =============================================================
cell       master            count use
========== ================= ===== =============================================================
``ff``     ``SDFHx1``        2     register of the design's type, a scan flop
``nand``   ``NAND2x1``       2
``nor``    ``NOR2x1``        2
``inv``    ``INVx2``         2     also a port driver
``buf``    ``BUFx2``         1     repeater on a long data net
``hold``   ``HB1xp67``       1     hold delay cell for a scan link (2 in a reserve cluster)
``ao21``   ``AO21x1``        1
``aoi22``  ``AOI22x1``       1
``xor``    ``XOR2x1``        1
``tiehi``  ``TIEHIx1``       1     ties both NAND2 inputs
``tielo``  ``TIELOx1``       1     ties every other spare input
========== ================= ===== =============================================================

A grid cluster has 15 cells and a reserve cluster 16.
Each cell is named ``spare_cNN_KIND`` after its cluster and kind (``spare_c07_ff0``, ``spare_c07_tielo``), and the tie nets are ``spare_cNN_lo`` and ``spare_cNN_hi``.
A spare flop's clock, scan enable, scan input and data are tied low, so it is no clock sink, takes no clock power and stays outside the chains until it is used.
Outputs are left open.

Grid clusters sit on a 30 um grid over the core, and a cluster whose centre falls on a macro, its halo or a keep-out is dropped.
The aim is 0.5 to 1% of the 108,194 cells of ``mrfc_eco1`` (fill and taps left out), which is 540 to 1,080 spare cells.

Reserves
~~~~~~~~

Reserve clusters are placed where functional changes land, and are sized for a new register field of a few bits in each copy.
Distances are Manhattan, from a flop's origin to the origin of a leaf driver (the cell that drives a leaf clock net of a released register behind that gate) or to a pin's centre.

=============================== ========================================================================================
place                           reserve
=============================== ========================================================================================
register block, settings gate   12 flops within 30 um of a leaf of ``u_regs.u_settings_gate`` (``fclk``)
register block, start copy gate 12 flops within 30 um of a leaf of ``u_regs.u_shadow_gate`` (``fclk``)
register block, core settings   12 flops within 30 um of a leaf of ``u_regs.u_core.u_settings_gate`` (``clk``)
read data register              4 AO21 and 12 other gates within 30 um of a flop of ``u_regs.u_ahb.ahb_hrdata``
AW channel pins                 4 flops and 4 inverters within 15 um of an ``axi_aw*`` pin, on a leaf of ``axi_awid``'s ungated branch within 30 um
every reserve flop              a hold delay cell in its own cluster
=============================== ========================================================================================

A flop near the leaves of two gates counts for both.
The hand-off spare table, written by script from the final DEF, lists each spare's name, cluster, kind and place, and counts each reserve against its aim.

Spare stage
~~~~~~~~~~~

The stage reads the final database of ``mrfc_eco1`` and removes its fill.
It creates the clusters at their grid or reserve points and legalizes them with every start cell locked, so only spare cells move.
It then ties the inputs, routes the tie nets incrementally on M2 to M7, and fills the free sites again.
It stops with an error if a start cell has moved, changed master or changed a connection, or if any net is left unrouted.

Setup, hold, drop and power are to read as those of ``mrfc_eco1`` within a run's spread, because the spares add leakage alone.

================== ================== ==============================================================================
figure             target             reason
================== ================== ==============================================================================
cells added        540 to 1,080       the spare cells, 0.5 to 1% of the block
cells removed      0                  spares only add
cells moved        0                  every start cell is locked
cells resized      0                  no start cell changes
nets rerouted      2 a cluster, +10   the two tie nets of each cluster, with room for nets the router touches
================== ================== ==============================================================================

ECO 2: AWPROT set by software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC's security controller admits a write to non-secure memory only with ``AWPROT[1]`` set, while frames of protected content are written secure.
``mrfc_eco1`` drives ``AWPROT`` 0 (secure, unprivileged, data) on every burst, so ECO 2 lets software set it for each frame.

``AXI_ATTR`` gains a field.

========== ============== =====================================================================
bits       field          use
========== ============== =====================================================================
3 to 0     ``ROW_CACHE``  ``AWCACHE`` of every row-stream burst, as in ECO 1
7 to 4     ``MAP_CACHE``  ``AWCACHE`` of every size-map burst, as in ECO 1
10 to 8    ``PROT``       ``AWPROT`` of every burst of the frame, both kinds
31 to 11                  read 0, writes ignored
========== ============== =====================================================================

``PROT`` resets to 0, so the register resets to 0x033 and a driver that never writes the field gets the writes of release 1.2.
All eight values are legal, and the start check is unchanged.
Like the other fields, ``PROT`` is a frame setting: an accepted start copies it into the start copy and from there into the core copy, and a write during a frame applies from the next frame.

``axi_awprot`` is driven by three flops of the AXI master on the ungated ``clk``, which copy the core copy's ``PROT`` every cycle and are cleared by the AXI master's reset like ``axi_awid``.
Each drives its pin through an inverter, because a switching port needs a buffer.
The core copy changes only at an accepted start, when no burst is pending, and the first AW of a frame comes many cycles after the copy has settled, so ``axi_awprot`` is stable while ``axi_awvalid`` is high.
A testbench assertion holds that in every run.

================== ============================ ==================================== ================================================
copy of ``PROT``   clock                        ``frst_n`` alone                     ``rst_n`` alone
================== ============================ ==================================== ================================================
``AXI_ATTR``       ``fclk``, settings gate      0                                    kept
start copy         ``fclk``, start copy gate    kept                                 kept
core copy          ``clk``, core settings gate  kept, so a running frame keeps it    0
``axi_awprot``     ``clk``, ungated             kept                                 0, with ``axi_awvalid`` low
================== ============================ ==================================== ================================================

A fabric reset in the middle of a frame leaves the frame's bursts with the value that its start copied, and the next frame carries 0 unless software writes the field again.
A core reset in the middle of a frame abandons the frame, the register keeps its value, and the next accepted start copies it again.
A read of ``AXI_ATTR`` in the first cycle after ``frst_n`` ends waits like any access and returns 0x033.

ECO 2 netlist change
~~~~~~~~~~~~~~~~~~~~

The RTL and testbench changes are patches in ``eco/``, applied after those of ECO 1 to copies in the build folder.
The RTL with both patches is synthesized with the released settings, and that netlist is the reference of ECO 2's equivalence.

The change is made in metal alone on the final database of ``mrfc_spare``, by a script that reconnects spare cells.
No cell is added, removed, moved or resized, and the fill stays.
A used spare keeps its instance name, so the base layers are unchanged, and the script writes a table that maps each used spare to its function.
Every name list (crossings, ``except``, the chain file, the equivalence map) uses those names.

======================== ====== ====================================================================================
part                     flops  logic for each bit
======================== ====== ====================================================================================
``AXI_ATTR.PROT``        3      inverter for the true value, AOI22 write select, NOR2 with the fabric reset
start copy               3      none, it loads the true value behind the start copy gate
core copy                3      NOR2 of the start copy's inverted output with the core reset
``axi_awprot`` copies    3      NOR2 of the core copy's inverted output with the AXI master's reset, carried north by spare buffers
port drivers                    an inverter from the pin copy to each ``axi_awprot`` pin
read leg                        AO21 in front of ``ahb_hrdata[10:8]``, beside the released multiplexer, which reads 0 there
======================== ====== ====================================================================================

The estimate is 12 flops, 3 port inverters and 20 to 40 gates with the buffers.
The write select, the resets and the read select reuse the nets that ECO 1 added.
The tie cells that drove ``axi_awprot`` drive nothing afterwards and stay in place.

Each gate is mapped onto a free spare of the same or an equivalent function (an AND as a NAND2 and an inverter) nearest to its pins.
A flop is never chosen by its loads alone, because metal can add no clock buffer, and a bare clock wire of 200 um would miss the clock-pin slew and launch late.
So every used spare flop lies within 30 um of a leaf of its own clock branch: ``AXI_ATTR`` behind the settings gate, the start copy behind the start copy gate, the core copy behind the core settings gate and the ``axi_awprot`` copies on the ungated branch of ``axi_awid`` at the north pins.
The core copy's value crosses the 200 to 250 um from the register block to the north pins through spare buffers.
The AXI master's reset reaches the three NOR2 gates at the north pins through one spare buffer halfway from ECO 1's reset inverter, which cannot drive that wire within the slew limit by itself.

ECO 2 layout change
~~~~~~~~~~~~~~~~~~~

A used spare flop's clock pin goes from its tie to a leaf of its own branch, never to the nearest leaf of another gate.
Every used spare flop joins a chain, with its scan enable, scan input and the next link rewired, next to a flop on its own leaf, so the link sees little skew.
The ``fclk`` flops join chain 7, and the ``clk`` flops are spread over chains 0 to 6 so that those still differ by at most 2 flops.
A link that still misses hold at FF takes a spare hold delay cell, and a used flop that cannot join a chain is a miss in the pending list with its reason.

Timing is repaired only with spares: a spare buffer or inverter pair put into a net, or another spare chosen.
The script stops with an error rather than create, move or resize a cell or touch fill, and antenna repair is by the router's layer change alone.

The changed nets are routed incrementally on M2 to M7, so the change is confined to these masks.

================ ==========================================================================
layers           ECO 2
================ ==========================================================================
M2 to M7         wires may change
V1 to V6         vias may change
M1               held, unless a reconnected spare's pin access needs it
M8, M9, V7, V8   held (power grid)
base layers      held: every cell and fill cell in its place
================ ==========================================================================

ECO 2 keeps every limit of ``mrfc``.

================== ========== ==============================================================================
figure             target     reason
================== ========== ==============================================================================
cells added        0          a metal-only change
cells removed      0          the tie cells of ``axi_awprot`` stay, driving nothing
cells moved        0          base layers are held
cells resized      0          base layers are held
nets rerouted      250 most   about 60 nets of the change, the tie nets of the clusters used, the scan links
================== ========== ==============================================================================
