Static drop of the 1.2 GHz grade on the release layout
======================================================

The first look at the grid of ``mrfc_1g2`` judges the Release 1.0.1 layout at the grade's activity.
Power and static drop were run with the grade's configuration on the release's final DEF (sha256 e726eacad50fcc48453025b461ea63dbfe8246a94c2ad1aa6570443f0d914430), so the workload is the release's own, run at 0.8333 ns, and every macro carries the grade's estimate (4.8 mW for each 256x64 and 64x256 macro, 2.4 mW for each 256x32 macro).
Both rails pass the 3% limit, VSS by 0.28 mV, at the same points as in the release.
The grid is not changed here.

Run
---

The run was made on 2026-12-24 (19:16 to 19:38 UTC) from a working tree at commit 6a0643a that held the grade's configuration and its two SDC files, after ``signoff validate signoff/mrfc_1g2.toml`` had passed::

   signoff run signoff/mrfc_1g2.toml -D layout=/var/cache/mrfc-rel101/flow --only power,ir --out /var/cache/mrfc-g2/so_ir -j 4
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 python3 scripts/drop_map.py /var/cache/mrfc-g2/so_ir/ir \
       /var/cache/mrfc-rel101/flow/final/mrfc.def runs/grade_drop.png --config signoff/mrfc_1g2.toml \
       --at 13.2 264.6 --title "Static drop of mrfc_1g2, first look (signoff run --only power,ir of 2026-12-24):
       release 1.0.1 layout, DEF e726eaca, clk 0.8333 ns, SS, 138.1 mW"

The folder ``/var/cache/mrfc-rel101/flow`` holds the release build, whose ``final/mrfc.def`` has the hash above.
``scripts/drop_map.py`` needs matplotlib, which the machine's Python did not have and which was installed with ``python3 -m pip install matplotlib``.
The 1.0 GHz column below comes from the release's sign-off report and from the same script run on that report's ``ir`` folder.

The verdict and the report's items::

   PASS  power        4 of 4 items passed, 571 s
   PASS  ir           2 of 2 items passed, 926 s
   power total: 138.1 mW on the run test=workload, mode func, corner SS
   power period/clk: the workload test=workload runs clk at 0.833 ns, and the mode func signs it off at 0.8333 ns
   ir drop/VDD: 2.8513 % (at most 3), 18 mV at u_rate.g_macro[0].u_sram.u_macro (69.974, 27.12)
   ir drop/VSS: 2.9562 % (at most 3), 18.6 mV at u_rate.g_macro[1].u_sram.u_macro (106.694, 26.736)
   SIGNOFF PARTIAL mrfc_1g2 (not signed off): 2 passed

The workload frame is the release's: 576 tiles, 15,136 bytes of 17,559, 71 bursts and a turnaround of 8 cycles, with the same energy (344.8 against 345.0 nJ) in 2,497 ns instead of 2,978 ns.
The testbench was compiled from the working tree while it was being changed for the grade's period (review item G6), so the report's hash of ``tb/mrfc_tb.sv`` (e24ef81a...) is that of a later edit than the one compiled.
The pass-through traffic differs slightly (1,741 beats against 1,749).

Figures
-------

The two power splits each add up to the total.
In both runs the macro figure is the macros' own Liberty power (3.36 mW each at 1.2 GHz, 2.82 mW at 1.0 GHz) plus the estimates, and all figures that involve the macros are estimates.

===================================== ====================== ======================
figure                                release, 1.0 GHz       grade, 1.2 GHz
===================================== ====================== ======================
power                                 115.8 mW               138.1 mW
internal, switching, leakage          51.8, 8.2, 3.9 mW      62.1, 9.7, 3.9 mW
macro estimates                       52.0 mW                62.4 mW
macros (Liberty and estimates)        91.5 mW                109.5 mW
clock tree                            5.5 mW                 6.6 mW
sequential, combinational             11.0, 7.9 mW           13.0, 9.1 mW
VDD worst drop                        2.39%, 15.0 mV         2.85%, 18.0 mV
VSS worst drop                        2.47%, 15.6 mV         2.96%, 18.6 mV
VDD, VSS average drop                 4.6, 5.1 mV            5.5, 6.1 mV
largest resistor current, VDD, VSS    4.15, 4.31 mA          4.96, 5.15 mA
===================================== ====================== ======================

The VDD worst point is a supply point of cost SRAM 0 (``u_rate.g_macro[0]``, at 69.97, 27.12) and the VSS worst point one of cost SRAM 1 (``u_rate.g_macro[1]``, at 106.69, 26.74) in both runs.
The worst drops grew by 19.4% and the power by 19.2%, as on a fixed grid, and VSS lands where the architecture (Martingale-RFC architecture, section Speed grade at 1.2 GHz) put it, at about 2.97%.

Each macro has a single supply point in the tool's voltage file, and its drop there (mV) at 1.2 GHz is:

====== ======= ======= ======= ======= ======= ======= ============================
rail   cost 0  cost 1  cost 2  cost 3  map 0   map 1   FIFO SRAMs
====== ======= ======= ======= ======= ======= ======= ============================
VDD    18.0    15.1    16.9    14.6    17.5    16.7    12.6 to 14.1
VSS    14.5    18.6    13.0    17.4    17.1    12.7    10.1 to 11.9 (plane 1 east column 15.6)
====== ======= ======= ======= ======= ======= ======= ============================

Drop map
--------

.. image:: grade_drop.png

The map shows the worst drop of the cell pins in each 1 um square, VDD on the left and VSS on the right, on one scale to 20.8 mV with the limit marked.
Each macro is filled with the drop at its supply point, and the squares are the bumps of that rail.
The drop is highest in the south region, at the four cost SRAMs, and at the two size-map SRAMs in the north-west corner.
The FIFO field stays between 10 and 16 mV, and its plane-1 east column (``u_fifo1`` macros 1 and 3) is the highest part of it on VSS.

Worst straps
------------

``NET.current.csv`` has one row for each resistor of the solved grid, with its two nodes (layer, x and y in um) and a current.
The header names the columns, and the current is a magnitude in A, because no row is negative and the largest row equals the log's "Maximum current" (4.96e-03 and 5.15e-03 A).
A strap is identified by the DEF's special wires: a resistor belongs to a strap when both nodes lie on that strap's shape, and a strap is named by its layer, its centre line and its rail.
The table gives each strap within 12.5 um of the worst point, with its largest current within 12.5 um of that point along the strap, at 1.2 GHz (1.0 GHz figures are 16% lower).

===== ===== =============== =============== ==================================================
rail  layer strap           current (mA)    position
===== ===== =============== =============== ==================================================
VSS   M8    y 28.875        4.23            x 118.5 to 124.4, from the bump at (125.25, 31.27)
VSS   M8    y 28.875        2.34            x 107.7 to 118.0
VSS   M7    x 107.439       0.73            over cost SRAM 1
VSS   M7    x 118.239       0.65            east of cost SRAM 1
VSS   M6    y 28.593        0.79            over cost SRAM 1 (1.74 mA at x 74)
VSS   M5    x 110.591       0.48            over cost SRAM 1
VSS   M5    x 105.191       0.46            over cost SRAM 1
VSS   M5    x 99.791        0.26            over cost SRAM 1
VDD   M8    y 31.875        2.22            x 53.8 to 64.7, from the VDD bump column at x 53.25
VDD   M7    x 64.911        0.93            over cost SRAM 0
VDD   M7    x 75.711        0.64            over cost SRAM 0
VDD   M6    y 34.377        0.57            over cost SRAM 0
VDD   M5    x 72.983        0.29            over cost SRAM 0
VDD   M5    x 67.583        0.27            over cost SRAM 0
VDD   M9    x 78.254        0.46            at the east edge of cost SRAM 0
===== ===== =============== =============== ==================================================

The VSS worst point lies inside cost SRAM 1 (98.3 to 115.1 um east, 6.0 to 48.0 um north), 19.1 um from the nearest VSS bump at (125.25, 31.27) and 31.8 um from the one at (75.25, 31.27).
The VDD worst point lies inside cost SRAM 0 (61.6 to 78.3 um east), 25.2 um from the nearest VDD bump at (53.25, 8.28).
Each pair of cost SRAMs lies under a bump column of one rail (VSS at x 75.25 over SRAMs 0 and 2, VDD at x 103.25 over SRAMs 1 and 3) and midway between two columns of the other, and the worst point of each rail is the pair that is far from its columns.
Its current reaches it along M8 from the nearest bump column of its rail (VSS at y 28.9 from x 125.25, VDD at y 31.9 from x 53.25), and then down through M7, M6 and M5.
The largest currents of each rail are also on M8 next to a bump: 4.96 mA on VDD at (104 to 108, 57.4) and 5.15 mA on VSS at (126 to 129, 179.4).

The drop of the M8 run is estimated from these currents, the kit's 0.401 ohm a square and the strap's 1.8 um width (0.22 ohm per um): on VSS about 11 mV of the 18.6 mV between x 124.4 and 107.7, and on VDD about 5.4 mV of the 18.0 mV between x 53.8 and 64.7.
On the M5 strap at x 105.191 the estimate is about 2 mV between the M6 crossing at y 28.6 and the worst point.
Cost SRAM 1 is crossed by three M5 pairs against four over cost SRAM 0.
Each size-map SRAM, 8.36 um wide, is crossed by one M5 pair only (x 13.4 and 13.6 over map 0), which carries 0.87 mA on VDD, three times the M5 current over the cost SRAMs.

Grid rework
-----------

The limit is 18.9 mV, and the aim of about 2.7% is 17.0 mV, so at this power VSS must lose 1.6 mV at cost SRAM 1 and VDD 1.0 mV at cost SRAM 0.
The grade's added flops (about four points of utilization) will raise the cell power, which is 28.6 mW of the 138.1 mW here.
An estimate of 10% more cell power, about 2% more in all, adds about 0.4 mV, which would take VSS to about 19.0 mV, over the limit, before any rework.
The rework should therefore take at least 2.0 mV off VSS at cost SRAM 1 and 1.4 mV off VDD at cost SRAM 0, and it has the following targets:

- Widen the M8 pairs of the south region, or add an M8 pair between the bump rows over the cost SRAMs, because the lateral M8 run from the bump columns carries most of the drop. Halving its resistance would save up to about 5.6 mV on VSS and 2.7 mV on VDD (estimates that leave out the change in current sharing). M8 and M9 carry no signals, so this costs no routing track.
- Add M9 straps over the SRAM column of each rail that has no bump column overhead (VSS near x 107, VDD near x 70), so that the M8 rows are joined over the SRAMs and the rows at y 6.3, 31.3, 56.3 and 81.3 share the current.
- Halve the M5 pitch over the cost SRAMs and add M7 straps beside them, which the estimate of about 2 mV on M5 bears. Cost SRAMs 1 and 3 then get as many M5 pairs as 0 and 2.
- Add M5 straps over the two size-map SRAMs. Map 0 is at 17.5 mV on VDD and 17.1 mV on VSS, above the 17.0 mV aim, and it lies in the north band, which a rework of the south region alone does not reach.

The supply shapes of the LEF change with these straps, and the integration notes must say so.

Not done
--------

- The grade has no layout of its own yet, so every figure is for the release's placement at the grade's activity.
- No grid change was tried, and the savings above are estimates from the tool's currents, not runs.
- Only static drop was judged. Current density is not a limit here, and it was not checked.
- The macro power rests on the grade's estimates and on the typical-only Liberty views of the SRAMs, so power and drop are estimates.
