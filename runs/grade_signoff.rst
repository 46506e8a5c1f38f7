Sign-off of the 1.2 GHz grade
=============================

``mrfc_1g2`` gave SIGNOFF PASS on its own layout, built from the unchanged RTL with the grade's synthesis, flow settings and grid (synthesized netlist sha256 6081327c..., final DEF 73821926...).
This whole run wrote the grade's rows of ``runs/signoff.csv`` (``--record``); the release runs of both levels are in the release record (runs/release.rst).

Run
---

The layout was built with ``make grade-gds`` at 8 threads on 2026-12-25 (03:34 to 03:38 UTC), from a working tree whose flow and grid files are those of commit 26dd45a, and the run was made in the same tree from 03:38 to 04:21 UTC::

   signoff run signoff/mrfc_1g2.toml --record --out /var/cache/mrfc-sg/whole_c -j 8

The worst paths below were printed from that run's timing reports by ``python3 scripts/worst_paths.py /var/cache/mrfc-sg/whole_c``.

Verdicts
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  structure    7 of 7 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 88 s
   PASS  crossings    7 of 7 items passed, 175 s
   PASS  coverage     6 of 6 items passed, 190 s
   PASS  grid         7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  placement    4 of 4 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  rtl          7 of 7 items passed, 839 s
   PASS  power        4 of 4 items passed, 854 s
   PASS  macros       15 of 15 items passed, 1056 s
   PASS  gatesim      24 of 24 items passed, 1095 s
   PASS  parasitics   3 of 3 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 1265 s
   PASS  electrical   13 of 13 items passed, 1266 s
   PASS  slack        42 of 42 items passed, 1268 s
   PASS  corners      11 of 11 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  clocks       16 of 16 items passed, 2291 s
   PASS  exceptions   3 of 3 items passed, 2291 s
   PASS  sdc          23 of 23 items passed, 2293 s
   PASS  constrained  19 of 19 items passed, 2294 s
   PASS  routing      6 of 6 items passed, 2505 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mrfc_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures::

   setup +22.2 ps (func, SS, axi_wready to u_axi.u_out_gate.u_icg/ENA), hold +9.6 ps (FF)
   output setup +58.6 ps (axi_awaddr[10]), shift setup and recovery met
   ir drop/VDD 2.0441 % (12.9 mV at u_rate.g_macro[0]), ir drop/VSS 2.0243 % (12.8 mV at u_map.g_buffer[0])
   power 139.3 mW (workload at 0.8333 ns, SS), 87,077 cells without buffers and ties, 88,137 synthesized
   coverage 100 % lines (1,443), 100 % branches (622); mutants 29 of 30 and 17 of 20, survivors 3, 90, 99, 104
   gate-level runs 24 of 24; bench 16 of 16: turnaround 8, tile 4, row gap 5, pass-through 2

The project's own checks on the same layout (``make grade-checks grade-clock-report grade-check-clock-report-fault grade-handoff grade-check-handoff-faults grade-check-pins-final``) all passed: scan shift through all eight chains, no unknown control output after reset, SLVT 11.64%, clk insertion 294.2 ps at SS against the 300 ps aim (179.5 ps at FF), port registers within +12.5 ps of the mean, every pin as in ``flow/pins.csv``, and each hand-off view with its check and its damaged copy.
The abstract carries 23 M8 and 9 M9 straps on each rail.

Worst paths
-----------

Slack is in ps.

Setup
-----

==== ============== =================================== ====== ==== =====
rank start          end                                 corner mode slack
==== ============== =================================== ====== ==== =====
1    ``axi_wready`` ``u_axi.u_out_gate.u_icg``          SS     func 22.2
2    ``axi_wready`` ``u_axi.credit[1]$_SDFF_PP0_``      SS     func 25.0
3    ``axi_wready`` ``u_axi.hold_read[2]$_SDFFE_PP0P_`` SS     func 26.8
4    ``axi_wready`` ``u_axi.hold_read[1]$_SDFFE_PP0P_`` SS     func 28.9
5    ``axi_wready`` ``u_axi.hold_read[0]$_SDFFE_PP0P_`` SS     func 30.1
==== ============== =================================== ====== ==== =====

Hold
----

==== ========================================= ======================================== ====== =========== =====
rank start                                     end                                      corner mode        slack
==== ========================================= ======================================== ====== =========== =====
1    ``u_quant.g_entry[10].data[149]$_DFF_P_`` ``u_quant.g_entry[4].data[149]$_DFF_P_`` FF     func, shift 9.6
2    ``u_quant.g_entry[1].data[33]$_DFF_P_``   ``u_quant.g_entry[4].data[123]$_DFF_P_`` FF     func, shift 9.8
3    ``u_quant.g_entry[2].data[152]$_DFF_P_``  ``u_quant.g_entry[4].data[148]$_DFF_P_`` FF     func, shift 9.9
4    ``u_quant.g_entry[6].data[48]$_DFF_P_``   ``u_quant.g_entry[4].data[43]$_DFF_P_``  FF     func, shift 10.1
5    ``u_haar.block_detail[59]$_DFF_P_``       ``u_haar.g_slot[0].detail[59]$_DFF_P_``  FF     func, shift 10.8
==== ========================================= ======================================== ====== =========== =====

The five worst setup paths start at ``axi_wready``, the AXI input with the least margin in the baseline too, and end at the W register's clock gate, the credit counter and the beat buffer's read side; the port flops keep the mean clock arrival.
The worst hold paths are scan links between the quantizer's entry slots at FF, as in the release (+9.4 ps there), under the 10 ps that the route stage aims for.

Earlier runs of the grade
-------------------------

Two whole runs came before this one.
The first judged the grade's first layout, with the release grid, from a copy of its build folder on 2026-12-25 (02:03 to about 02:45 UTC, working tree after 4045078, ``-j 6``)::

   signoff run signoff/mrfc_1g2.toml -D layout=/var/cache/mrfc-sg/flow_a --out /var/cache/mrfc-sg/whole_a -j 6
   FAIL  slack        42 of 43 items passed, 872 s
           fail pending/*: nothing fails under the pending row mrfc_1g2:slack: remove the row
   FAIL  ir           2 of 3 items passed, 1542 s
           fail pending/*: nothing fails under the pending row mrfc_1g2:ir: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mrfc_1g2: run once with --record, and commit it
   figures: ... cell_area_um2=16595 power_mw=139.74 setup_slack_ns=0.020917 hold_slack_ns=0.010268 ...
   SIGNOFF FAIL mrfc_1g2 (not signed off): 26 passed; failed: ir, slack, record

Every check of the design passed there; the two open-item rows of the first look had nothing left to fail under and were removed (commit 4045078), and the record had no row for the grade yet.
Its drop (VDD 2.87%, VSS 2.98%) led to the grid rework of the run record *Power grid of the 1.2 GHz grade*.

The second, with ``--record`` from 03:13 UTC, was stopped after about 16 minutes, before it wrote anything, because its layout had been built while the grid script still held the first attempt of the rework (halved M5 over the SRAMs, final setup +13.2 ps in the flow); the layout was rebuilt with the kept grid and the run above followed.
