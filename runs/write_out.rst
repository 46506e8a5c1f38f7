Size-map write-out
==================

Against a system cache that takes every address and beat at once and answers one cycle after each burst's last beat, a frame of 480-tile and 16-tile rows in turn (``RATIO`` 1, minimum strides and budget) held the sample port inside rows for 844 cycles, 4.567 cycles a tile against the 4 that the requirements give.
The write-out read and sent a row's map only after the row's end, one beat every 16 cycles and in row order, so the 30 beats of a wide row took about 480 cycles while the narrow row after it took 69.
The next wide row's first tile then waited at the chooser for its buffer.
With a narrow plane 0 at ``RATIO`` 3 a narrow row's map also waited behind the wide row's in the same buffer.
The workload run, which gave the throughput figure, uses two planes of equal width, so no run had shown it.

The AXI master now counts, for each buffer, the beats whose eight words the packer has written and the beats sent, and writes a beat out as soon as it is complete, while the row is still being packed, the older row's buffer first.
A buffer is free when its row's last entry is written and every beat has gone.
The packer flags each map write a cycle ahead, and a beat's single-port reads give way to it.
The specification's sections Memories, Turnaround, Unit boundaries and Write bandwidth describe the result, and review row R38 the fault.

Testbench
---------

``test=rows`` (also run at the end of ``test=wide``) runs seven frames against that cache and counts, from ``smp_valid`` and ``smp_ready``, the cycles inside rows and the offered blocks refused there (tb/README.rst).
The Release 1.3 RTL and the RTL of commit af703ea, each with the testbench of commit 85218b3:

======================================= ========================== ==========================
frame (plane 0, plane 1, ``RATIO``)     Release 1.3                af703ea
======================================= ========================== ==========================
480 x 3, 16 x 3, 1                      844 cycles held, 4.567     0, 4.000
51 x 6, 17 x 3, 2, minimum budget       0, 4.000                   0, 4.000
51 x 6, 17 x 3, 2, largest budget       57, 4.160                  0, 4.000
64 x 3, 16 x 3, 1                       6, 4.025                   0, 4.000
480 x 3, 120 x 3, 1                     9, 4.005                   0, 4.000
16 x 6, 480 x 3, 3                      418, 4.272                 0, 4.000
480 x 6, 16 x 3, 3                      839, 4.287                 0, 4.000
======================================= ========================== ==========================

Every other run passes on the new RTL, and both ECO patches still apply to it and pass ``test=rows``.
A probe with the block's own map signals saw a buffer free at most 32 cycles after its row's last entry was written.
That figure is a beat's own steps without the row-stream beats that the W port can send ahead of a row's last two map beats, and is not a bound; the specification (Memories, Size-map buffers) derives the bound.

Layouts
-------

.. image:: routed.png

The RTL change reaches every level, so all five layouts were built again: ``mrfc`` and the grade from synthesis, ECO 1 on the new ``mrfc``, the spares on the new ECO 1 and ECO 2 on the new tape-out base.
The ECO scripts needed two changes on the new base, and the grade's layout and ECO 2 one each after their first sign-off runs (below).

- ECO 1's grant logic left ``axi_awcache[2]`` at -13.1 ps at SS (TNS -25.0 ps) after the ECO's repair, which may not touch released cells: the next state of ``axi_awvalid`` arrives about 1,036 ps into the cycle behind the buffered reset of ``u_axi``, and four new gates followed it.
  With the reset applied to the new and the held value first and the grant selecting in the last gate (commit 954f6b9), the change's worst setup path is +103.8 ps on ECO 1's final layout.
- ECO 1 put two clk registers each on chains 1 to 6, which balanced only the Release 1.0 chains. On the new base it left chain 0 two flops short, and ECO 2's stage stopped with ``no choice of free spare flops lets the clk registers join chains 0 to 6 within 2 flops``. Each register now joins the shortest chain (commit 78a0fed).

============================ ============== ============== ============== ============== ==============
figure (flow's extraction)   ``mrfc``       ``mrfc_1g2``   ``mrfc_eco1``  ``mrfc_spare`` ``mrfc_eco2``
============================ ============== ============== ============== ============== ==============
setup, SS                    +24.2 ps       +16.6 ps       +24.6 ps                      +24.6 ps
hold, FF                     +12.0 ps       +12.0 ps       +12.0 ps                      +11.9 ps
chains 0 to 7                6 x 2,521,     as ``mrfc``    4 x 2,523,                    2,523, 2,523,
                             2,520, 920                    3 x 2,522, 936                2,523, 2,525,
                                                                                         2,523, 2,523,
                                                                                         2,524, 942
============================ ============== ============== ============== ============== ==============

The grade's first whole run failed electrical on ``frst_n``, whose only buffer the tree stage's repair had taken out at 0.8333 ns; the grade's own tree stage (``flow/mrfc_1g2/cts.tcl``) now puts a buffer back beside the pin and holds it, and the grade closes at +16.6 ps SS setup and +12.0 ps FF hold at the flow's extraction.
ECO 2's first whole run failed electrical on the slew of ECO 1's reset inverter, which drove both ECO 1's new gates and ECO 2's three ``axi_awprot`` gates about 110 um away (357 ps against 320 ps); ECO 2 now carries that reset through one more spare buffer.
The configurations of the ECO levels name cells that the layout decides, ECO 1's removed tie cells and ECO 2's used spare flops, and were brought to the new names.

Sign-off
--------

Each level's whole sign-off run went alone in the working tree, with ``--record``, at 8 to 14 threads:

=== ============== ============ ============================================================ ========= ========
run level          layout       verdict                                                      wall      peak
=== ============== ============ ============================================================ ========= ========
39  ``mrfc``       c026dbc      SIGNOFF PASS, 28 passed                                      2,419 s   21.1 GiB
40  ``mrfc_1g2``   c026dbc      SIGNOFF FAIL, electrical (``frst_n`` without a buffer)       2,466 s   25.5 GiB
41  ``mrfc_eco1``  78a0fed      SIGNOFF FAIL, frozen (names of the removed tie cells)        2,174 s   28.3 GiB
42  ``mrfc_spare`` 78a0fed      SIGNOFF PASS, 29 passed                                      2,169 s   25.6 GiB
43  ``mrfc_eco2``  d78b24f      SIGNOFF FAIL, electrical (slew of ECO 1's reset inverter)    2,033 s   27.4 GiB
44  ``mrfc_1g2``   edc6fac      SIGNOFF PASS, 28 passed                                      2,174 s   25.3 GiB
45  ``mrfc_eco1``  d78b24f      SIGNOFF PASS, 29 passed                                      2,230 s   28.2 GiB
46  ``mrfc_eco2``  de8b142      SIGNOFF PASS, 29 passed                                      2,254 s   29.9 GiB
=== ============== ============ ============================================================ ========= ========

Runs 39 to 43 ran at 8 or 10 threads and runs 44 to 46 at 14, beside a CI run for part of their time.
The verdict lines of the passing runs::

   SIGNOFF PASS mrfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrfc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrfc_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrfc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrfc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The failing runs ended so (report excerpts)::

   run 40  fail port_buffers: 1 ports meet logic with no buffer or pad between: frst_n
           SIGNOFF FAIL mrfc_1g2 (not signed off): 27 passed; failed: electrical
   run 41  fail placement: 4 changes: _2393_ (removed), _2394_ (removed), _2414_ (removed), _2415_ (removed)
           fail listed: 4 frozen.except names that match no change: _2386_, _2387_, _2407_, _2408_
           SIGNOFF FAIL mrfc_eco1 (not signed off): 28 passed; failed: frozen
   run 43  fail slew/func/SS: 7 pins over; worst spare_c41_nor1/A 0.3572 ns (at most 0.32)
           SIGNOFF FAIL mrfc_eco2 (not signed off): 28 passed; failed: electrical

Before run 46, ``signoff run --only electrical,frozen`` of ECO 2's mended layout passed both (13 of 13, 11 of 11), and before run 45 ``--only frozen`` of ECO 1 passed 7 of 7.
Run 43's ``equiv`` passed 6 of 6 with the note that nothing fails under the ``tool:`` row of Release 1.3, which then left ``tb/pending``.

Every level's goals read ``bench_max_tile_cycles`` 4 (at most 4).
Sign-off figures of the passing runs:

==================== ============== ============== ============== ============== ==============
figure               ``mrfc``       ``mrfc_1g2``   ``mrfc_eco1``  ``mrfc_spare`` ``mrfc_eco2``
==================== ============== ============== ============== ============== ==============
setup, SS            +30.3 ps       +16.6 ps       +29.0 ps       +28.7 ps       +30.2 ps
hold, FF             +10.7 ps       +9.2 ps        +10.7 ps       +10.7 ps       +10.7 ps
drop VDD, VSS        2.36, 2.43%    2.04, 2.03%    2.36, 2.43%    2.36, 2.43%    2.36, 2.43%
power, SS            115.78 mW      139.14 mW      115.79 mW      115.80 mW      115.81 mW
cells added                                        170            836            0
nets rerouted                                      342            212            107
==================== ============== ============== ============== ============== ==============


Not run for this release: a clean-clone ``make signoff`` of the five levels and ``signoff run --release`` of any level.
