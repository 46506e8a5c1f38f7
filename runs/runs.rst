Runs
====

Each row is a run that decided something; its record is named in the last column.
Slack is in ps at SS for setup and at FF for hold, overflow counts global-route edges over capacity, DRC counts the router's and the deck's markers beyond those of stock blocks, and area is standard-cell area.

=== ======== ============== ======== ======= ==== ======== === ======== =====================
run commit   stage          WNS      TNS     hold overflow DRC area um2 record
=== ======== ============== ======== ======= ==== ======== === ======== =====================
1   7a604d2  synthesis      -28 est. n/a     n/a  n/a      n/a n/a      first_synthesis.rst
2   30701e1  placement      -14.8    -21.7   n/a  n/a      n/a 16,338   placement.rst
3   eb2dde3  placement      +8.7     0       n/a  n/a      n/a 14,164   placement.rst
4   24a8bef  sign-off       +50.3    0       +5.2 0        0   16,134   first_signoff.rst
5   a30325e  sign-off       +43.7    0       +6.0 0        0   16,197   grid_and_stations.rst
6   f94e2d9+ sign-off, part +43.7    0       +9.1 0        n/a n/a      eco.rst
7   2684f7e  sign-off, fail +29.9    0       +9.4 0        0   16,212   eco.rst
8   c694e0e  release, fail  +29.9    0       +9.4 0        0   16,212   release.rst
9   163e798  release        +29.9    0       +9.4 0        0   16,212   release.rst
10  163e798  release bars   +29.9    0       +9.4 0        0   16,212   release.rst
11  6b41148  release        +29.9    0       +9.4 0        0   16,212   release.rst
12  6b41148  release bars   +29.9    0       +9.4 0        0   16,212   release.rst
13  6a0643a+ grade, drop    n/a      n/a     n/a  n/a      n/a 16,212   grade_drop.rst
14  9065851  grade, timing  -136.8   -58,589 +9.4 n/a      n/a 16,212   grade_timing.rst
15  a958569  release, stop  n/a      n/a     n/a  n/a      n/a n/a      release.rst
16  4751404  release        +29.9    0       +9.4 0        0   16,212   release.rst
17  4751404  release bars   +29.9    0       +9.4 0        0   16,212   release.rst
18  7ab87a1+ grade baseline -31.5    -110.6  n/a  n/a      n/a n/a      grade_baseline.rst
19  4045078  grade, whole   +20.9    0       10.3 0        0   16,595   grade_signoff.rst
20  26dd45a+ grade, grid    +22.2    0       +9.6 0        0   16,540   grade_signoff.rst
21  1f89f93  release, mrfc  +29.9    0       +9.4 0        0   16,212   release.rst
22  1f89f93  release, grade +22.2    0       +9.6 0        0   16,540   release.rst
23  1392e74+ ECO 1, part    +29.8    0       +9.4 0        0   16,232   eco1.rst
24  e652723+ ECO 1, whole   +29.9    0       +9.4 0        0   16,232   eco1.rst
25  3004c2d  release, fail  +29.9    0       +9.4 0        0   16,212   release.rst
26  e1500e8  release, mrfc  +29.9    0       +9.4 0        0   16,212   release.rst
27  e1500e8  release, grade +22.2    0       +9.6 0        0   16,540   release.rst
28  5a1aaf1  release, ECO 1 +29.9    0       +9.4 0        0   16,232   release.rst
29  9c36b07  release, mrfc  +29.9    0       +9.4 0        0   16,212   release.rst
30  9c36b07  release, grade +22.2    0       +9.6 0        0   16,540   release.rst
31  9c36b07  release, ECO 1 +29.9    0       +9.4 0        0   16,232   release.rst
32  9c36b07  bars, mrfc     +29.9    0       +9.4 0        0   16,212   release.rst
33  9c36b07  bars, grade    +22.2    0       +9.6 0        0   16,540   release.rst
34  9c36b07  bars, ECO 1    +29.9    0       +9.4 0        0   16,232   release.rst
35  cccf7a7  spare, whole   +29.9    0       +9.4 0        0   16,333   spare.rst
36  33760d4  ECO 2, fail    +29.8    0       +9.4 0        0   16,333   eco2.rst
37  e8e6e25  ECO 2, open    +29.8    0       +9.4 0        0   16,333   eco2.rst
38  6f1ad3b  bars, spare    +29.9    0       +9.4 0        0   16,333   spare.rst
39  c026dbc  sign-off       +30.3    0       10.7 0        0   16,125   write_out.rst
40  c026dbc  grade, fail    +17.8    0       +9.2 0        0   16,591   write_out.rst
41  78a0fed  ECO 1, fail    +29.0    0       10.7 0        0   16,147   write_out.rst
42  78a0fed  spare          +28.7    0       10.7 0        0   16,248   write_out.rst
43  d78b24f  ECO 2, fail    +27.4    0       10.7 0        0   16,248   write_out.rst
44  edc6fac  grade          +16.6    0       +9.2 0        0   16,627   write_out.rst
45  d78b24f  ECO 1          +29.0    0       10.7 0        0   16,147   write_out.rst
46  de8b142  ECO 2          +30.2    0       10.7 0        0   16,248   write_out.rst
=== ======== ============== ======== ======= ==== ======== === ======== =====================

Run 1 is synthesis at 6 trial steps with the tool's own estimate of the layout; runs 2 and 3 are at 6 and 4 steps.
Run 4 is the first routed layout in a whole sign-off run, which failed on static drop among others.
Run 5 is the layout with the reworked grid and fenced pass-through stations, which gave SIGNOFF PASS.
Run 6 is the first layout with the post-route ECO stage, on the working tree after commit f94e2d9, judged by the slack, electrical and clocks groups alone.
Run 7 is the whole run of the register-block correction with the scan enable timed in shift, which failed on the crossing that this made.
Runs 8 to 10 are the release runs in clean clones: ``make signoff`` of c694e0e failed only on the sign-off record, which was then renewed, and ``make signoff`` and ``signoff run --release`` of 163e798 followed.
Runs 11 and 12 are ``make signoff`` and ``signoff run --release`` of Release 1.0.1 in a clean clone, with the tall geometry split over two runs and every pin fixed from the pin file.
Runs 13 and 14 are the first look at the 1.2 GHz grade: the Release 1.0.1 layout judged by the sign-off command under the grade's configuration, power and static drop in run 13 (on the working tree after 6a0643a, with the grade's configuration and SDC files) and timing in run 14.
Run 15 is a clean-clone ``make signoff`` of a958569, stopped in its sign-off run when a run of the bench and record groups alone showed that the record lacked the new bench figure.
Runs 16 and 17 are ``make signoff`` and ``signoff run --release`` of Release 1.0.2 in a clean clone, with the testbench that runs at any period from 0.8 to 1.0 ns.
Run 18 is the grade's baseline, the unchanged RTL synthesized at 0.8333 ns, placed and clock-built in the grade's own flow settings, timed by class at placement (shown) and after the tree (+8.8 ps).
Run 19 is the whole sign-off run of the grade's first layout with the release grid (working tree after 4045078), whose only failures were the open-item rows that nothing failed under any more and the missing record; its drop was VDD 2.87% and VSS 2.98%.
Run 20 is the whole sign-off run of the grade with its reworked grid, which gave SIGNOFF PASS and wrote the grade's record.
Runs 21 and 22 are ``make signoff`` of Release 1.1 in a clean clone, both levels side by side, ``mrfc`` in run 21 and the grade in run 22.
Run 23 is ECO 1's first layout, on the working tree after 1392e74, judged by the logic, timing, layout and deck groups; it failed only ``frozen``, whose exceptions did not yet name the removed tie cells and the new clock sinks, and its ``axi_awcache`` registers lay up to 60 um from their pins.
Run 24 is the whole sign-off run of ECO 1 with the ``axi_awcache`` registers at their pins (layout of the working tree after e652723), which gave SIGNOFF PASS and wrote the level's record.
Run 25 is the first clean-clone ``make signoff`` of Release 1.2, in which ``mrfc`` gave SIGNOFF PASS (shown) and the grade's make stopped at its hand-off SDC view before its sign-off run.
Runs 26 and 27 are ``make signoff`` of e1500e8 in a clean clone, ``mrfc`` and the grade side by side, whose ECO part then failed on the missing synthesis of the patched RTL.
Run 28 is ``make -j 2 signoff-eco1`` of 5a1aaf1 in the same clone, the ECO's part of Release 1.2's ``make signoff``.
Runs 29 to 31 are one clean-clone ``make signoff`` of 9c36b07, which builds the content of Release 1.2 and signs off all three levels, and runs 32 to 34 are ``signoff run --release`` of each level in the same clone.
Run 35 is the whole sign-off run of the tape-out base ``mrfc_spare`` (layout of the working tree that cccf7a7 rebuilds), which gave SIGNOFF PASS and wrote the level's record.
Run 36 is the whole sign-off run of ECO 2 in metal alone (layout of 33760d4), which failed only on ``equiv``, with 100 quantizer registers undecided against the patched RTL's synthesis, and on the missing record.
Run 37 is the whole sign-off run of the same layout with ``--record`` and the ``tool:`` row of ``equiv`` in ``tb/pending``, which gave SIGNOFF OPEN (28 passed, open: ``equiv``) and wrote the level's record.
Run 38 is ``signoff run --release`` of the tape-out base in the working tree at 6f1ad3b, which gave SIGNOFF PASS as a release with nothing pending.
Runs 39 to 46 are the whole sign-off runs of Release 1.4, one at a time in the working tree, each with ``--record``, on the layouts of the mended size-map write-out; the commit is the one whose content each layout and configuration equal.
Run 39 of ``mrfc`` gave SIGNOFF PASS with the throughput goal ``bench_max_tile_cycles`` at 4.000.
Run 40 of the grade failed electrical alone, on ``frst_n`` meeting logic without a port buffer, which the grade's own tree stage then put back.
Run 41 of ECO 1 failed ``frozen`` alone, whose exceptions still named the tie cells of Release 1.0's synthesis.
Run 42 of the tape-out base gave SIGNOFF PASS.
Run 43 of ECO 2 failed electrical alone, on the slew of ECO 1's reset inverter driving the wire to the AW pins; its ``equiv`` passed, so the ``tool:`` row of Release 1.3 left the pending list.
Runs 44 to 46 are the grade with its port buffer put back, ECO 1 with the new names of its removed tie cells, and ECO 2 with the spare buffer on the AXI reset, each of which gave SIGNOFF PASS.
