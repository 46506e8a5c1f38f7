Mutants and random gate-level starts
====================================

The first whole sign-off run caught 24 of the 30 mutants of the general draw, against the 26 that the bar needs, and the gate-level run ``test=resets,seed=3`` failed from random and all-ones starts.
The testbench was then widened (commit ecb5f88), and ``signoff run --only bench,mutants,coverage`` gave:

========================= ============== ==============
check                     before         after
========================= ============== ==============
mutants, general draw     24 of 30       26 of 30
mutants, control draw     17 of 20       17 of 20
coverage, lines           75.9%          100% (1437)
coverage, branches        58.5%          100% (621)
========================= ============== ==============

Coverage before counts the generated reciprocal table, which is now excluded with its reason.

What changed in the bench:

- Base addresses, strides and size-map bases are drawn per frame across the 40-bit space, which caught an address bit stuck at 0 in the map address.
- The AXI slave holds every response back for 900 cycles in one frame of ``test=stalls``, so the master must reach 8 outstanding bursts and stop there, which caught the top bit of the outstanding count stuck at 0.
- Trial steps are drawn close together, spread out or small, and ``test=refstep`` writes REFSTEP four times in six rows.
- Every port check is armed only after the first core reset has been applied and released.
  In the failing run the clock started low with every flop at one, so an edge at time 0 moved the AXI outputs before any reset.

Survivors
---------

Three survivors appeared to change no output, by the following reasoning:

- ``u_pack.open_load`` stuck at 1: the open word is reloaded only with its own value whenever the enable would have been low.
- ``u_haar.tag_mid`` condition inverted: the tag is then taken a cycle earlier, when it still belongs to the same tile.
- ``u_axi.out_load`` stuck at 1: the W payload changes only while ``axi_wvalid`` is low, which the interface allows.

Each is now proved by ``make formal-mutants``: the mutated unit and the unmutated one, from the same reset state, give the same outputs in every cycle (formal/README.rst).
The pack and AXI proofs take the units' own embedded assertions as assumptions on their inputs, the Haar proof the order of blocks within a tile that the gatherer gives, and for ``u_axi`` the W payload is compared only while ``axi_wvalid`` is high.

========================================== ============================ ============
survivor                                   outcome                      time
========================================== ============================ ============
``u_pack.open_load`` stuck at 1            equivalent at every output   2 min 41 s
``u_haar.tag_mid`` condition inverted      equivalent at every output   10 s
``u_axi.out_load`` stuck at 1              equivalent while valid       38 s
========================================== ============================ ============

The times are those of one run on the RTL of commit 6d3acc4, which these units have kept since.

The other four were taken up by new stimulus in ``test=budget`` and a closer look at the crossing.
Each was shown by a copy of the RTL with the mutation written in by hand, built with the bench.
The unmutated RTL passes ``test=budget`` with these frames.

=============================================================== ======================== ==============================
survivor                                                        outcome                  failing run on the mutant copy
=============================================================== ======================== ==============================
bit 16 of a lane's high partial product, trial quantizer step 2 caught, each of 16 lanes ``test=budget``
bit 7 of ``b & c``, level 1 of the share adder                  caught                   ``test=budget``
bit 19 of ``sum & carry``, sequential multiplier                caught                   ``test=budget``
``u_regs.core_running_last`` held at 0                          not reachable            none
=============================================================== ======================== ==============================

In the sign-off run of the release (runs/release.rst) the mutant check caught 29 of the 30 mutants of the general draw and 17 of the 20 of the control draw.
The survivors were ``u_pack.open_load``, ``u_haar.tag_mid`` and ``u_axi.out_load``, which are proved equivalent, and ``u_regs.core_running_last``, which no simulation can reach.

The whole sign-off run of ``mrfc`` in Release 1.4 (run 39) caught 29 of 30 in the general draw and 16 of 20 in the control draw.
Its survivors were the four above and one in the new size-map write-out: ``map_active`` inverted in the condition ``if (!map_active)``, applied to the logic of ``u_axi.beat_last_word`` alone.
The register then loads while a beat is active instead of before it starts.
By reasoning it changes no output: a beat's first read has index 0, which every value of ``beat_last_word`` keeps, and by its second read the mutant has loaded the buffer's last word index, which no write changes during the last beat of a row, because the row that next writes that buffer starts only after the beat has gone.
No proof was run, and the AXI miter of ``make formal-mutants`` could not show it as it stands, since it leaves the packer's map writes free and the argument rests on the chooser's rule for a row's first tile.

Lone wide coefficients
~~~~~~~~~~~~~~~~~~~~~~

The trial quantizer forms ``m`` from two partial products, and bit 16 of the upper one is bit 9 of ``m``.
It decides the width of a group only when one field is 11 bits wide and no other field of the group is.
The new frame has one row of 16 tiles at reciprocals 65536, 62000, 58000 and 29000.
Tile ``j`` is flat at level 500 except for a pattern of zero mean that gives the single coefficient 904 at position ``j`` of group 1, so its costs are 45, 45, 45 and 41.
The spare bytes are exactly 43 per tile, and the share lies 2^-16 below 43, so every target is 44 and step 3 is chosen.
With the bit stuck at 0, position ``j`` gives 288 instead of 800 at step 2, the cost falls to 43, and the tile of that lane is coded at step 2 (map entry 0x022b where 0x0329 is expected).
All 16 positions were mutated in turn, and each failed on its own tile.

Shares on a cost boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

Costs are odd, so a target that rises by one byte changes a choice only when it rises from an even value to the cost of a finer step, and one that falls by one byte only when it falls from such a cost.

In the first row of a plane every weight is 1, the share adder sees ``base`` alone, and the stuck carry-save bit adds 256 to it.
That moves the share only when ``base`` lies within 256 of the next multiple of 2^16.
Spare bytes of exactly ``k`` per tile give ``base = k * 2^16 - 1``, and the lane frame above uses ``k = 43``.
The mutant then gets a target of 45 and codes every tile at step 0 (map entry 0x002d for 0x0329).

The lost carry of the sequential multiplier takes 2^20 from ``P`` each time that it occurs, which lowers ``base`` by 16.
In a first row ``base`` lies about 2^16 / T above a multiple of 2^16, or just below one, so a lost carry moves a first-row share only in frames of about 4,000 tiles or more.
The second row of a small frame carries it instead, through ``G``.
A search of budgets over flat frames gave two rows of 48 tiles at levels 3 and 100, reciprocals 65536, 49152, 32768 and 16384, ``REFSTEP`` 0 and 1,138 spare bytes.
The second row's ``G`` is 123,792 and its share ``G * 9 / 2^16`` is 17.00024, so its target of 19 equals the cost at step 0.
The multiplier loses two carries for that row, ``G`` falls to 123,788, the target to 18, and the mutant codes the row at step 2 (map entry 0x0211 for 0x0013).

The bench checks from the model that both frames still sit on their boundaries, so a later change of the cost or share arithmetic cannot leave them silently useless.

Run flag of the register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_running_last`` held at 0 lets ``frame_running`` be set again in every ``fclk`` cycle in which the synchronized run flag is high.
That differs from the RTL only if ``frame_done`` arrives while the flag is still high.
The run flag falls one ``clk`` cycle before the status request that carries the frame end rises, and both cross through two-flop synchronizers on the same ``fclk`` edges, so the flag is low by the time the frame end arrives.
A fabric reset does not change this, because the status channel drops the frame end while the fabric side is in reset instead of delaying it.
Only a synchronizer that resolves late on silicon can reorder the two, and no simulation can do that.
A sweep of ``frst_n`` releases around a frame end (below) gave the same ``BUSY`` reading at every offset on the RTL and on the mutant copy.

Fabric reset at a frame end
---------------------------

The sweep that was written for ``core_running_last`` found a fault of the RTL.
After a fabric reset, ``u_regs`` sets ``frame_running`` again when it sees the run flag high, and clears it only on ``frame_done``.
The core side of the status channel stays aborted for about 10 ns after the fabric side leaves reset, and a falling run flag is seen in the ``fclk`` domain 2.5 to 5 ns late.
A frame that ends shortly before the fabric side leaves reset, or in the 10 ns after, loses its ``frame_done``, while its run flag is still seen high when ``frame_running`` is set again.
``STATUS.BUSY`` then stays high until the next core reset, and every later ``CTRL.START`` is refused.
This contradicts the interface description (Clocks and resets), under which such a frame ends normally and only its ``FRAME_DONE`` and counters are lost.

``test=resets`` now releases ``frst_n`` at 44 offsets around a frame end, whose time is fixed by holding the last row's responses for 300 cycles, and reads ``STATUS`` 300 cycles later.
On the RTL of commit 6d3acc4 it fails, in Verilator and in the four-state simulator alike::

   ERROR 58699.259 ns: BUSY stayed high after the frame end for 25 of 44 releases of frst_n, from -9.4 to 2.6 ns after the response hold

The last response arrives 3 cycles after the hold ends.
The run recovers with a core reset after each stuck offset, so its other checks still run.
The register block was then corrected.
A frame that is found from the run state after a fabric reset is now marked, and it also ends when the run state falls in the ``fclk`` domain, so it no longer waits for a ``frame_done`` that can be dropped.
A frame started by ``CTRL.START`` still ends only on its ``frame_done``.
After the correction all twelve runs pass, and ``BUSY`` falls at each of the 44 offsets.
