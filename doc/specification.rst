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
- ``1 <= RATIO <= 3``, and every ``QRECIPk`` between 1 and 65536.

A ``CTRL.START`` while the core is busy is also refused with ``CFG_ERR``.
An accepted start copies every frame setting into registers of the core clock domain, which only ``rst_n`` clears.
The frame runs from those copies, so software may write the next frame's settings at any time.
The reference step ``REFSTEP`` is the one setting that is not copied at frame start: the core takes its latest value at each row start.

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
A difference sets ``IRQ_STATUS.SIDEBAND`` and increments ``SIDEBAND_COUNT``, and the block is still taken at the counted position.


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
3. Base share ``base = min(floor(S * RT / 2^16), 2^24 - 1)``, the spare bytes per tile in units of 2^-16.
4. In the first row of each plane, every tile's share is ``floor(base / 2^16)``.
5. Otherwise the weights ``w_j`` are the costs at the reference step of the row above (the previous row of plane ``p``), and ``SW`` is their sum (at least ``3W``).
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
The RTL's schedule is given in the section on the rate loop below.
``TURN_MAX`` reports the longest turnaround of the last frame in core cycles.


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

==================== ======================================================================================================
boundary             what crosses it
==================== ======================================================================================================
gather to Haar       one block a cycle, with its index in the tile and the tile's tag
Haar to quantizers   one group of 16 coefficients (12 bits each) a cycle, groups 0 to 3 of a tile in order, with the tag
quantizers to chooser each tile's ``N_STEPS`` costs; then, on the chooser's request, the chosen step's groups
chooser to packer    four cycles a tile: header, group width, 16 fields of 12 bits (only ``w`` bits used), tile cost, tag
chooser to rate      every tile's candidate costs and chosen cost; the next tile's target back
packer to FIFOs      256-bit words per plane; high-water back to the chooser
packer to AXI        a descriptor per row: plane, row, word count, map buffer, last row of the frame
FIFOs and maps to AXI fill counts and read ports
registers and core   frame settings and start, the reference step, status events and counters, through ``u_regs``'s crossings
==================== ======================================================================================================
