Power grid of the 1.2 GHz grade
===============================

The grid of ``mrfc_1g2`` adds two M8 straps of the bump's own rail on every bump row, 6.5 um either side of the row's pair and under the 16 um pads, so that each bump feeds three M8 straps of its rail instead of one.
The bumps, the M9 straps and every layer below M8 are those of the release.
On the grade's own layout sign-off reads 12.9 mV (2.04%) on VDD and 12.8 mV (2.02%) on VSS, against 18.1 and 18.8 mV with the release grid, with the same placement as the release grid.

The straps are drawn by ``level_grid`` in ``flow/mrfc_1g2/grid.tcl``, which the grade's ``settings.tcl`` sources and ``flow/pdn.tcl`` calls after the standard straps.
``flow/pdn.tcl`` is unchanged, so the grid of ``mrfc`` is unchanged.

Runs
----

The layout was built on 2026-12-25 from the unchanged RTL with the grade's synthesis (netlist sha256 6081327c...), from the floorplan stage on, at four threads::

   make LEVEL_SETTINGS=flow/mrfc_1g2/level.mk FLOW_BUILD=/var/cache/mrfc-hC/flow_1g2_m8 FLOW_THREADS=4 gds
   signoff run signoff/mrfc_1g2.toml -D layout=/var/cache/mrfc-hC/flow_1g2_m8 --only power,ir,grid \
       --out /var/cache/mrfc-hC/so_2 -j 4
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 python3 scripts/drop_map.py /var/cache/mrfc-hC/so_2/ir \
       /var/cache/mrfc-hC/flow_1g2_m8/final/mrfc.def /var/cache/mrfc-hC/grade_drop_1g2.png \
       --config signoff/mrfc_1g2.toml --at 69.974 27.12 --at 106.694 26.736 --at 13.252 264.336 \
       --title "Static drop of mrfc_1g2 with three M8 straps a bump row (signoff run --only power,ir,grid of
       2026-12-25): grade layout, clk 0.8333 ns, SS, 139.3 mW"

``runs/grade_grid.png`` is a copy of that map.

The build ran from 03:07 to 03:13 UTC and sign-off from 03:15 to 03:27 UTC.
The first attempt (below) was built into ``/var/cache/mrfc-hC/flow_1g2`` from 02:32 to 02:37 UTC and judged into ``so_1`` from 02:40 to 02:54 UTC.
The release-grid figures come from the sign-off run of the grade's layout in ``/var/cache/mrfc-sg/ir``.
The report's lines for the kept grid::

   PASS  grid         7 of 7 items passed, 171 s
   PASS  power        4 of 4 items passed, 491 s
   PASS  ir           2 of 2 items passed, 711 s
   power total: 139.3 mW on the run test=workload, mode func, corner SS
   ir drop/VDD: 2.0441 % (at most 3), 12.9 mV at u_rate.g_macro[0].u_sram.u_macro (69.974, 27.12)
   ir drop/VSS: 2.0243 % (at most 3), 12.8 mV at u_map.g_buffer[0].u_sram.u_macro (13.252, 264.336)
   SIGNOFF PARTIAL mrfc_1g2 (not signed off): 3 passed

Cause
-----

The solver joins the middle of each of a macro's M4 supply stripes (at the macro's centre x) to one node, which takes the whole macro current (13.0 mA for a cost SRAM) and whose voltage is the macro's figure.
The drop at that node was split by layer: a resistor's share is its resistance times its current in the run times its current per milliampere drawn by that macro alone, and the shares add up to the drop.
The second solution came from the solver on the same database with only that macro powered, and the resistances from the solver's own network of the rail.
The shares (mV) add up to within 2% of the drop that the solver reported.

===== ====================== ===== ===== ===== ===== ===== ===== ====== ======
rail  point                  M9    M8    M7    M6    M5    M4    M1, M2 vias
===== ====================== ===== ===== ===== ===== ===== ===== ====== ======
VDD   cost SRAM 0, 18.05 mV  1.6   4.9   2.2   3.9   1.3   2.5   0.3    1.6
VSS   cost SRAM 1, 18.78 mV  1.7   5.4   2.2   4.5   1.3   2.1   0.2    1.7
VDD   size map 0, 17.51 mV   2.0   3.5   2.2   4.6   1.8   0.6   0.1    2.9
===== ====================== ===== ===== ===== ===== ===== ===== ====== ======

M8 carries the largest share at both cost SRAMs.
Each bump feeds its M9 strap under the pad, and only one M8 strap of the same rail crosses that pad, so all the current that a bump sends sideways leaves through one 1.8 um strap.
On VSS the current for cost SRAM 1 runs west from the bump at (125.25, 31.27) on the strap at y 28.875 (4.23 mA at x 118.5 to 124.4 and 2.39 mA at x 107.7 to 118.0), and 11.3 mV of the 18.8 mV is lost along that run before the current turns down at the M7 strap x 107.439.
From there M6 at y 28.593 loses 2.4 mV to the M5 strap x 105.191, M5 with its vias 2.5 mV and the M4 stripe with its via 1.6 mV to the macro's node.
On VDD the worst point is 25 um from the nearest bump at (53.25, 8.28), and the current rises 16 um on the M9 strap x 53.254 (1.52 mA, 4.3 mV), crosses to the corridor's M7 strap x 51.384 and runs 10.8 um east on M6 at y 28.977 (0.42 mA, 6.1 mV) to the SRAM's first M5 strap.

Per rail, M8 and M9 at a 25 um pitch act as a sheet of 5.6 ohm a square, about as resistive as M6 (7.1) and M7 (8.0), while the whole current of a bump passes through them first.
M8 cannot be widened by more than 11%, since the deck's largest M8 width is 2.0 um (M8.W.5).

Change
------

``level_grid`` adds, for every bump row, two M8 straps of that row's rail, 1.8 um wide across the core, at the row's centre less and plus 6.5 um.
They take vias to every M9 and M7 strap of their rail, the pad's M9 strap among them, through the core grid's own connections (M7 to M8 as before, M8 to M9 at a cut pitch of 0.114 um).
They run over every bump row and not only over the south region, because the single M8 exit limits every bump alike and M8 costs no track, and the FIFO field's VSS drop falls with them from up to 15.6 mV to 10.6 mV.
The rows at y 6.275 and 281.275 get one added strap each, since the other would lie outside the core.
pdngen leaves out, without a message, an M8 strap closer than about 2 um to another of its net (a strap 1.8 um from the pair was dropped), so the added straps keep 2.3 um from the pair.

===================== ===================== =====================
metal                 release grid          grade grid
===================== ===================== =====================
M8 straps, each rail  12                    23
M8 supply metal       8,630 um2 (14.9%)     16,540 um2 (28.5%)
===================== ===================== =====================

The percentages are of the core area.
M8 carries no signals, so the placement is that of the release-grid build and no track is lost. The routing differs slightly, and the final SS setup slack reads +21.8 ps against +23.7 ps.
The abstract makes every M8 and M9 strap a supply pin, so its VDD and VSS pins get 23 M8 shapes each instead of 12.

First attempt
-------------

The first attempt also halved the M5 pitch over the cost SRAMs and the size maps, with macro grids of M5 pairs at 2.7 um centred on each macro (six pairs over a cost SRAM, three over a map).
It read 11.4 mV (1.81%) on VDD and 12.9 mV (2.04%) on VSS, the same worst figure as M8 alone.
Its VSS worst point is ``clkbuf_3_2__f_clk`` at (107.406, 220.860), at the end of a row's rail that reaches 4.5 um past the last VSS M5 strap to the halo of ``u_fifo1`` macro 0, so it is set by the placement and not by the grid.
The macro grids cut the core M5 straps over each macro and its 2 um halo, which changed the placement, and the final SS setup slack fell from +23.7 to +13.2 ps at ``u_axi.credit[1]``, far from any changed strap.
pdngen also warns (PDN-0182) for the six macros that the level's grids take from the shared macro grid.
Before either build, the solver was also run on the release-grid layout with its grid redrawn by each candidate script, and M8 alone gave 12.9 and 12.8 mV there, which the kept layout's sign-off then read.
M8 alone was therefore kept.

Two candidates of the plan were not taken.
M9 straps over the SRAM columns without a bump column would change the VDD and VSS pins, because every M9 strap is a pin, and the pin check holds them to ``flow/pins.csv``.
M7 straps in a macro grid cut the core M7 straps in the halo, and pdngen then patches the 1.5 um channel between the cost SRAM rows with 0.45 um M8 and M7 pieces.

Figures
-------

All figures that involve the macros rest on the grade's macro power estimates and are estimates.

===================================== ====================== ====================== ======================
figure                                release grid           first attempt          grade grid
===================================== ====================== ====================== ======================
power                                 139.7 mW               138.9 mW               139.3 mW
VDD worst drop                        2.87%, 18.1 mV         1.81%, 11.4 mV         2.04%, 12.9 mV
VSS worst drop                        2.98%, 18.8 mV         2.04%, 12.9 mV         2.02%, 12.8 mV
VDD, VSS average drop                 5.6, 6.2 mV            2.8, 3.0 mV            2.9, 3.0 mV
largest resistor current, VDD, VSS    4.97, 5.20 mA          2.93, 2.43 mA          2.54, 2.40 mA
final setup SS, hold FF               +23.7, +11.6 ps        +13.2, +12.0 ps        +21.8, +11.7 ps
router violations                     0                      0                      0
congested gcells after global route   44                     42                     41
===================================== ====================== ====================== ======================

The timing figures are the flow's own (``final.log``), not sign-off's.
The grade grid's worst setup endpoint is ``u_axi.u_out_gate.u_icg/ENA``, and its hold SS is +21.2 ps.
Both nets passed ``check_power_grid`` in ``pdn.log`` (every shape connected).

The drop at each macro's supply point (mV):

============ ====== ====== ====== ====== ====== ====== ============================
grid, rail   cost 0 cost 1 cost 2 cost 3 map 0  map 1  FIFO SRAMs
============ ====== ====== ====== ====== ====== ====== ============================
release, VDD 18.1   15.2   16.9   14.7   17.5   16.7   12.6 to 14.1
release, VSS 14.6   18.8   13.1   17.4   17.0   12.7   10.1 to 15.6
grade, VDD   12.9   10.4   12.1   10.2   12.8   11.7   8.5 to 9.7
grade, VSS   9.4    12.6   8.5    11.7   12.8   9.4    6.7 to 10.6
============ ====== ====== ====== ====== ====== ====== ============================

Around cost SRAM 1 the VSS current now leaves the bump at (125.25, 31.27) on three straps, 2.12 mA at y 37.775, 2.02 mA at y 24.775 and 1.95 mA at y 28.875, where one strap carried 4.23 mA.

Drop map
--------

.. image:: grade_grid.png

The map shows the worst drop of the cell pins in each 1 um square, VDD on the left and VSS on the right, on one scale with the limit marked.
Each macro is filled with the drop at its supply point, and the squares are the bumps of that rail.
The cost SRAMs and the size maps are still the highest points, now within 0.2 mV of each other on each rail.

Not done
--------

- Only power, ir and grid of sign-off were run. DRC and LVS were not run on this layout, and the added straps and vias are of the kinds that the release grid already has.
- The abstract and the integration notes were not rewritten for the new M8 supply shapes.
- Current density was not judged.
- A first start of the first attempt's sign-off run stopped when the file system of the build folder filled up, and it was run again.
