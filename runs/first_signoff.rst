First whole sign-off run
========================

The first routed layout was taken through the whole sign-off command (``signoff run signoff/mrfc.toml``, 37 minutes 42 seconds on 8 threads).
The layout was made from the RTL of commit 64dcee4, with the back-end scripts that commit 24a8bef later added, and the bench of commit 4e1ca69.
The verdict was SIGNOFF FAIL, with 20 checks passed.

Timing, placement, routing, DRC and LVS passed::

   setup/func/SS         0.050 ns
   hold/func/FF          0.005 ns
   clock latency 290 ps, clock skew 30.5 ps, port skew 11.4 ps, clock slew 23 ps
   router_violations 0, drc_violations 0 (65,606 markers of the kinds that stock blocks show)
   power 116.1 mW, of which 91.5 mW in the macros; utilisation 55.8%

The failing checks, and what followed each:

- ir: ``drop/VDD 3.17 %, 20 mV at (202.986, 175.77)`` and ``drop/VSS 7.15 %, 45.1 mV at (203.013, 170.1)``.
  The east strip lies beyond the last M9 strap, and the VSS grid drops three times more than VDD on average, so the grid is being reworked.
- gatesim: ``test=resets,seed=3: awvalid dropped before awready`` at cycle 0, from random and all-ones starts.
  The bench judged the AXI port before reset had acted, and its checks are now armed after the first reset.
- mutants: ``all: 24 of 30 caught`` against 85%.
  The six survivors sit in address bits, the outstanding-burst count and the rate arithmetic, which the runs are widened to reach.
- coverage: lines 75.9% and branches 58.5%.
  The generated 512-entry reciprocal table counts as 512 branches, and it and two unreachable branches are now excluded with their reasons.
- structure: 49 constant outputs and 14 unread inputs were not listed.
  They are the fixed AXI attributes and strobes and the unused AHB and AXI fields, now listed.
- crossings: ``static/scan_in*`` matched no crossing that an earlier entry had not taken, so the entry was removed.
- bench and goals: the pending list still named the two bench misses, which had been fixed, and the rows were removed.
- record: ``runs/signoff.csv`` had no row, which needs a run with ``--record``.

Static drop was then rerun alone with the VSS bumps moved into the VDD columns half a pitch up, which gave VSS 6.17% (38.9 mV at (58.8, 9.7)) and left VDD unchanged, so the bump map alone does not explain the VSS drop.
