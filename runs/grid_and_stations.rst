Power grid, pass-through stations and the whole sign-off pass
=============================================================

After the first whole run, static drop failed on both rails and the bus plan showed the pass-through stations in the middle of the die.
Both were fixed in the layout scripts, the outline was fixed at RTL freeze, and a whole sign-off run of commit a30325e then gave SIGNOFF PASS (28 checks passed, 6 not applicable), recorded in runs/signoff.csv.

Static drop
-----------

The kit gives M8 and M9 0.401 ohm a square, so a 1.6 um strap costs about 0.25 ohm per um.
The VSS bumps sat 4 to 5 um along M9 from the nearest VSS crossing, which added about 7 mV everywhere, and VSS had 20 bumps against 24 for VDD, with no row near the south edge.
The grid also had holes: M8 and M9 stopped at x 185, M7 had no strap between x 135 and 179.6, and M5 had one strap east of column c3.
The grid now has one M8 and M9 strap pair under every bump row and column, so each bump lands on a crossing of its own rail, pairs at every die edge, M5 at full pitch east of c3 and four more M7 straps, with both rails treated alike.
Each rail has bumps on a 50 um grid over the whole die, VSS offset half a pitch both ways.

======== =================================== ===================================
rail     first whole run                     commit a30325e
======== =================================== ===================================
VDD      3.17%, 20 mV at (203.0, 175.8)      2.36%, 14.9 mV at a cost SRAM (70.0, 27.1)
VSS      7.15%, 45.1 mV at (203.0, 170.1)    2.44%, 15.3 mV at a cost SRAM (106.7, 26.7)
======== =================================== ===================================

The worst points are now the cost SRAMs in the south region, with about 3.5 mV of margin.

Pass-through stations
---------------------

The 277 flops of each station are found by name and fenced beside their pins before global placement.

========== ======================= =======================
span       before (um, setup/hold) after (um, setup/hold)
========== ======================= =======================
entry      157, 175.9 / 9.0 ps     13, 235.5 / 19.5 ps
middle     117, 687.7 / 17.9 ps    285, 267.9 / 80.7 ps
exit       247, 123.9 / 70.2 ps    10, 272.8 / 32.1 ps
========== ======================= =======================

Setup is at SS and hold at FF, measured by the bus plan script.

Whole run
---------

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mrfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +43.7 ps at SS and hold slack +6.0 ps at FF (func and shift), against +50.3 and +5.2 ps in the first run.
The fences and the route-stage hold margin of 10 ps added about 2,500 cells, mostly hold buffers on the entry paths, whose minimum input delay is 0.
The DRC deck ran on 122 of the die's 609 windows, as the command samples a die of this size.
