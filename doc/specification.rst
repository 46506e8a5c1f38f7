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

A ``CTRL.START`` while the core is busy is also refused with ``CFG_ERR``.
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
``IRQ_STATUS.FRAME_DONE`` is then set and ``STATUS.BUSY`` falls.

Sideband check
~~~~~~~~~~~~~~

The gatherer counts blocks, tiles and rows itself, from the geometry and the row order, and uses only its own counts.
It compares each block's ``smp_plane``, ``smp_tile_x``, ``smp_tile_y`` (the row within its plane) and ``smp_row_end`` (high on the last block of a row only) with its counts.
A difference sets ``IRQ_STATUS.SIDEBAND`` and increments ``SIDEBAND_COUNT`` once for the block, however many fields differ, and the block is still taken at the counted position.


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
A size-map buffer is refilled only after it has been written out: the first tile of a row waits at the chooser until its buffer (the row's number in the frame, modulo 2) is free.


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
packer to AXI         a descriptor per row: plane, row, word count, map buffer, last row of the frame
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
- The fclk side of each crossing (the ``BUSY`` and ``CORE_RESET`` synchronizers, and the request and acknowledge registers of the start and ``REFSTEP`` copies) is cleared only by the core reset, as seen in the fclk domain.
  ``STATUS`` is then correct in the first access after ``frst_n``, and no start can be accepted while a frame runs.
- A start or ``REFSTEP`` copy that the register block launched before ``frst_n`` fell completes with the values that were checked.
  The register file is cleared only after such a copy has been acknowledged.
  This takes one round trip (about 11 ns), which ends well inside the minimum reset length.
- A ``CTRL.START`` written while ``STATUS.CORE_RESET`` is high is refused with ``IRQ_STATUS.CFG_ERR``, in the same way as one written while the core is busy.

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

A fabric reset alone is shorter, since its copy handshake takes one round trip of three ``clk`` and three ``fclk`` cycles (10.5 ns).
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
With a mark 16 words below full and one burst already waiting, 224 words are left for a stall, which is absorbed for these times before ``smp_ready`` falls:

=================== ================ ====================
tile cost (bytes)   words a cycle    stall absorbed
=================== ================ ====================
99                  0.77             290 cycles
50                  0.39             573 cycles
25                  0.20             1,147 cycles
=================== ================ ====================

Write bandwidth
~~~~~~~~~~~~~~~

At most 8 bursts are outstanding, so the sustained write rate depends on the time from a burst's address to its response.
A 480-tile row at 99 bytes a tile is 47,520 bytes, which are written in about 105 bursts (93 of 16 beats, plus the splits at 4 KB boundaries) and followed by 30 one-beat map bursts.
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


Speed grade at 1.2 GHz (draft)
------------------------------

The speed grade ``mrfc_1g2`` has the function, ports, pins, outline, macros and grid bumps of ``mrfc`` and runs ``clk`` at 0.8333 ns.
This section is its plan.
It is a draft, and nothing in it has been built or timed as a design of its own.
It rests on the first look at the grade, in which the release layout was timed with the grade's constraints (run record *Timing of the release layout at 0.8333 ns*) and its grid was judged at the grade's activity (run record *Static drop of the 1.2 GHz grade on the release layout*).

Every slack is func setup at SS, in ps.
A measured figure comes from the first look's reports, or from a timing session of the same layout under the same constraints, both of which give each path pin by pin with its arrival times.
An estimate moves a measured path as its row states.
A register added on a path is counted with 75 ps from clock to output and with the setup of the register that ends the path today, read from the SDFHx1 arcs of the same reports (61 to 104 ps and 17 to 31 ps), and with no reconvergence credit.

The grade keeps one tile every 4 cycles, the pass-through at exactly 2 cycles, every port budget in ns and every pin.
No stage is added on the cost SRAM read.

Fixes by class
~~~~~~~~~~~~~~

=============================== ========== ============================================ ==========
class                           measured   fix                                          expected
=============================== ========== ============================================ ==========
quantizer partial products      -142.0     one pipeline stage in every multiplier       +240
rate controller                 -99.1      schedule below, and row work in two cycles   +28
AXI master internal             -90.9      restructure                                  +58
AXI inputs (``axi_wready``)     -103.2     port stage                                   +21
sample port (``smp_*``)         -59.0      port stage for the sideband                  +280
AXI write address outputs       -29.1      port flops at the pins                       +100
AXI write data outputs          +37.1      port flops at the pins                       +100
pass-through entry              +35.3      none, station 1 stays fenced                 +35
packer                          -55.4      restructure                                  +130
=============================== ========== ============================================ ==========

In the quantizer, each of the 80 multipliers (16 in each trial quantizer and in ``u_recode``) gets a register where its two partial products are in carry-save form, ahead of the carry-propagate adder.
On the worst path (``u_regs.u_core.recip[36]`` to ``u_quant.g_step[2].u_step.low_product[175]``, 887 ps from its launch clock) that point is the OA22 output at 815.7 ps, ahead of a ripple that ends at 1198.4 ps.
The first half keeps 1056.5 - 815.7 = +240.8 (estimate).
The second half launches on the product stage's own branch at 267.6 ps, so the settings gate's 44 ps of lateness leaves it, and it keeps about +331 (estimate).
The stage adds one cycle between the Haar stage and the chooser, behind a fifth stage clock gate that ``hold`` disables with the others, and the tags, tile coefficients and signs gain one stage.
The depth of the coefficient store (three tiles) must be checked against the longer pipeline before the RTL is written.

In the AXI master, the 35-bit burst address (-89.7) adds the burst length to its low seven bits only, since no burst crosses 4 KB, and its upper bits take a copy incremented ahead when the low bits carry.
On the measured path the first four bits of that add end at 603 ps, which with the last bits, a 2:1 select and the load gives about +330 (estimate).
The next row's address (``row_addr`` plus the stride, up to -75.9 from the settings) is registered during the row, in two halves of about +250 each (estimate).
The schedule queue gets a registered head, which takes its read multiplexer (398.0 to 553.4 ps on the path to ``u_fifo0.count``, -90.9) off the FIFO's pop, giving about +58 (estimate).

At the AXI inputs, ``axi_wready`` keeps two paths only, one gate to the W output register's clock gate (+21.1, measured, unchanged) and one gate and a 2:1 select to the beat buffer's read pointer, whose next value is kept in a register (about +74, estimate from the measured +2.8 path without its increment).
It is also registered with ``axi_wvalid`` at the pin as a taken flag (about +120, estimated from the pin's buffer, one hold buffer and one gate, 867 to 945 ps).
The credit counter and the write side of the beat buffer count that flag one cycle later, and arriving beats always enter the buffer.
Each change adds one cycle to the credit loop, so the buffer grows from four entries to six and the credit limit from 5 to 7, which keeps one beat a cycle.
The W channel then changes only after a handshake seen at the pin, as AXI4 requires.
``axi_awready`` (-0.7) already reaches ``axi_awvalid`` through two gates, and its loss is 125 ps of hold buffers, so the AW port flop is placed at the pin and its hold repair is judged again in the grade's layout (no estimate).

At the sample port, ``smp_plane``, ``smp_tile_x``, ``smp_tile_y`` and ``smp_row_end`` are registered at the pin together with the counted position of the accepted block, and compared one cycle later.
``IRQ_STATUS.SIDEBAND`` and ``SIDEBAND_COUNT`` then move one cycle later, while ``smp_valid``, ``smp_ready`` and the block's position do not change.
The pin flop keeps about +280 (estimate, since the measured input buffer ends at 739 ps against a required 1049 ps, less one hold buffer), and the comparison from registers about +340 (estimate).

Each AXI output flop is placed at its pin and drives it through one strong buffer, and its clock is moved early within the 30 ps port-register window.
The W data path today is the flop (clock to output 66 ps), an inverter (40 ps) and an HB1xp67 output buffer (110 ps).
A buffer of the BUFx3 class (20 to 56 ps in the same reports) instead gives about +100 for ``axi_wdata`` and +110 for ``axi_awaddr`` (estimate, before the early clock).
The pass-through entry has no logic, and 170 ps of its 210 ps to station 1 are hold buffers, so it is left as it is (+35.3, measured).

In the packer, ``u_pack.in_width`` is registered as a one-hot shift select, which takes the decode (367 to 660 ps) off the merge path and gives about +130 (estimate).

Rate loop schedule
~~~~~~~~~~~~~~~~~~

Work that can be done during the row leaves the chain first.
The weight sum ``SW`` is no longer formed in cycle -1 from ``cfg_refstep``.
Cycle -1 writes the sums of the row above for every step, as today, and cycle 0 selects ``SW`` from them with the reference step sampled in cycle -1.
The weight of each waiting cost word is selected in a register from cycle 0 on, so the share path starts after the selection.
``B`` less ``32u`` (-88.0) and the bytes used (-74.8) are not on the chain and are each formed in two halves over two cycles (about +378 and +231, estimate, ``remaining_bytes`` cut at 703.2 of 1169.7 ps).
The schedule then needs one added cycle, and the first choice of a row moves from cycle 8 to cycle 9.

===== ===================================================================== =========================================== ======= ===== ================================================================================================================
cycle operations                                                            registers written                           release grade source of the grade figure
===== ===================================================================== =========================================== ======= ===== ================================================================================================================
-1    last tile enters the chooser, row sums and sums of the row above      ``row_sum``, ``above_sum``, ``row_refstep`` -85.7   +28.8 measured (``row_sum`` from ``u_quant.width_sum``), ``weight_sum`` is no longer written
0     last choice, ``SW`` selected, ``e`` and ``n``, table index predecoded table select, ``table_shift``               +60.6   +54   estimate, ``table_index`` +336.5 less the ``SW`` select (149.5 ps) and the table's first two cells (132.4 ps)
1     row bytes and ``u``, ``RW`` from the table                            ``row_units``, ``table_recip``              -40.0   +143  estimate, the table path without its first two cells, launched from the new register
2     ``S * RT`` and ``W * RW`` in carry-save form                          ``base_sum``, ``W * RW`` sum and carry      -86.8   +31.6 measured (``base_sum``), ``W * RW`` +290 estimated from its row gating (375 to 610 ps) and four adder levels
3     ``base`` added, ``W * RW`` added                                      ``base`` sum and flags, ``W * RW``          -59.3   +59   estimate, ``base`` cut after its adder (999.8 of 1084.6 ps), ``W * RW`` after its adder (948.6 ps) +137
4     ``WR`` shifted, rows of ``base * WR`` reduced from 15 to 7            ``G`` rows                                  added   +119  estimate, the shift (196 ps) and the ``g_sum`` path to its second adder level (339 ps), plus 30 ps of saturation
5     ``G`` in carry-save form                                              ``g_sum``, ``g_carry``                      -20.7   +339  estimate, the ``g_sum`` path after its second adder level (345 ps)
6     ``G``                                                                 ``g_value``                                 +46.2   +46.2 measured
7     ``share + 2`` in carry-save form                                      ``share_sum``, ``share_carry``              -44.5   +174  estimate, the share path without the weight selection (380.6 to 653.0 ps), plus a 2:1 select of 45 ps
8     target of the first tile                                              ``target_entry``                            +28.6   +28.6 measured
9     first choice of the next row                                          chooser queue                               +60.6   +60.6 measured
===== ===================================================================== =========================================== ======= ===== ================================================================================================================

The release column gives the measured slack of the release step that did the same work, whose failing registers were ``weight_sum``, ``table_recip``, ``width_low``, ``weight_recip``, ``g_sum`` and ``share_sum``.
Both chains meet in cycle 4, where ``base`` enters the rows of ``G`` with its saturation still to be applied.
If cycle 0 reads less than its estimate in the grade's layout, the table takes a cycle of its own, cut after its fourth cell at 708.2 of 1117.1 ps (about +369 and +278, estimate), and the turnaround becomes 10 cycles, the limit.
``ROW_GAP_CYCLES`` stays 4, so the first tile of a row can reach the chooser one cycle before its target.
It waits there one cycle, or two with the table's own cycle, which ``hold`` does not see because the next tile is not yet complete, so the row gap seen at the sample port does not change.

The work of the row also fails at 0.8333 ns without taking a turnaround cycle.
The frame-start products ``plane_tiles0`` and ``plane_tiles1`` (-99.1) take a stage at the carry-save point of the worst path (753.7 of 1159.1 ps), about +306 and +313 (estimate), because the first choice waits about 80 cycles after a start anyway.
The adds of ``spare_start`` (-81.8), ``reserve`` (-72.3), ``following_tiles`` (-45.5) and ``coming_rows`` (-32.6) and the last add of the sequential multiplier (-19.3) each take two cycles of the job sequence, about +270 per half (estimate, ``spare_start`` cut in the middle of its 850 ps).
The sequence grows from about 37 to 43 cycles, within the 57 cycles of the shortest row.
The cost SRAM address (-0.9) keeps the macro of the write queue's head in a register, which takes the entry selection (386.5 to 608.1 ps) off the path, about +150 (estimate).

Grid
~~~~

At 1.2 GHz the release grid has VDD at 2.85% and VSS at 2.96% (measured), both at the cost SRAMs.
The grade's grid aims at about 2.7% per rail (17.0 mV) on the same bumps.
The M8 pairs over the south region are widened, or an M8 pair is added between the bump rows over the cost SRAMs, because the lateral M8 run from the bump columns carries most of the drop.
M9 straps are added over the SRAM column of each rail that has no bump column over it (VSS near x 107 um, VDD near x 70 um).
The M5 pitch is halved over the four cost SRAMs, with M7 straps beside them, and M5 straps are added over the two size-map SRAMs.
The added flops below raise the cell power by about 8 mW (estimate, scaled by count from the sequential and clock tree power), which can add about 1.1 mV.
The rework must therefore take about 2.7 mV off VSS at cost SRAM 1 and 2.1 mV off VDD at cost SRAM 0.
The supply shapes of the LEF abstract change, and the integration notes say so.

Flops, utilization and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================================================================= ===========
fix                                                                                               added flops
================================================================================================= ===========
quantizer stage, 80 multipliers of 80 carry-save bits, and the stage's tags                       6,520
rate controller, schedule and row work (345), frame-start products (80), less ``weight_sum`` (16) 410
AXI master, two beat-buffer entries (514), page increment (56), next row address (70), other (10) 650
sample port sideband (45), packer shift select (20), cost SRAM head (2)                           70
total                                                                                             7,650
================================================================================================= ===========

The release netlist has 18,635 flops, so the grade has about 26,300.
As DFFHQNx1_ASAP7_75t_L (0.292 um2) the added flops take 2,231 um2, or 3.8 points of the 57,976 um2 core.
As their scan twins (SDFHx1, 0.365 um2) they take 2,788 um2, or 4.8 points.
The allowance adds hold buffers at the release's rate of 0.76 HB1xp67 per flop (341 um2) and one clock buffer per 15 sinks (73 um2).
Routed utilization is then about 61.5% in the fixed outline, against 56.0% in the release (estimate).

The release tree has 296.7 ps of insertion delay against its 300 ps aim.
The quantizer bank's flops grow from about 5,700 to 12,200, which adds about one buffer level under its gates, 20 to 36 ps each in the release tree.
The grade's aim is therefore an insertion delay under 330 ps at SS and FF (estimate about 327 ps), and the skew at port registers stays at most 30 ps.

Released logic
~~~~~~~~~~~~~~

Every fix above is written inside ``ifdef MRFC_1G2``, with the released logic in the other branch, so ``mrfc`` synthesizes as released.
The files of ``mrfc`` that change are ``mrfc_quant_step.sv`` and ``mrfc_quant.sv`` (stage and recoder), ``mrfc_rate.sv`` and ``mrfc_recip_table.sv`` (schedule and row work), ``mrfc_axi.sv`` (ports, addresses and queue head), ``mrfc_gather.sv`` (sideband) and ``mrfc_pack.sv`` (shift select).
``mrfc_queue.sv`` is shared with other queues, so its registered head is a parameter whose default is the released queue, and only ``u_axi`` sets it under the define.
The synthesized netlist carries no source-line attributes, so the added lines leave it unchanged.
``make check-release-netlist`` compares the netlist that ``mrfc`` builds from the changed tree with the hash recorded at release, and each fix lands only when it passes.
