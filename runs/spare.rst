Tape-out base with spare cells
==============================

The spare stage (``flow/mrfc_spare/spare.tcl``) reads the final database of ``mrfc_eco1``, removes its fill and adds spare clusters in free sites, as the specification's section on spare cells gives them.
Grid points lie 30 um apart over the core, centred on it, and 26 of the 70 points fell on a macro, its 2 um keep-out, a station fence or a blockage, which left 44 grid clusters.
Six reserve clusters sit by the register block's clock gates and read data register, and five at the AW channel's pins.
Every start cell was locked during legalization, which moved the spares by at most 5.2 um from their targets.
The two tie nets of each cluster were routed incrementally on M2 to M7, and fill was placed again.

.. image:: spare.png

The stage reported ``0 start cells moved, 0 removed or changed, 0 connections changed, 0 nets unrouted`` and an empty violation report of the router.
The whole sign-off run (run 35, layout of the working tree before cccf7a7, which rebuilds it with the same final DEF, sha256 b773c4eb...) took 2,160 s at 8 threads and ended::

    SIGNOFF PASS mrfc_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept ports, pins, pin order, outline, placement, clock tree and logic against ECO 1's final DEF, with ``spare_*`` as its only exception.

================== ============ =============== =========== ==========================================================
figure             target       ``mrfc_spare``  ECO 1       note
================== ============ =============== =========== ==========================================================
cells added        540 to 1,080 836             145         55 clusters, 0.77% of the 108,194 cells of ``mrfc_eco1``
cells removed      0            0
cells moved        0            0
cells resized      0            0
nets rerouted      220 most     202                         110 tie nets and 92 released nets moved beside clusters
setup func, SS     met          +29.9 ps        +29.9 ps    same path, into a quantizer product
setup shift, SS    met          +315.2 ps       +314.8 ps
hold, FF           met          +9.4 ps         +9.4 ps     both modes
static drop        3% most      2.39%, 2.47%    the same    VDD, VSS, worst at the cost SRAMs
power, SS          none         115.86 mW       115.85 mW   leakage 3.868 against 3.860 mW
placed cells                    109,016         108,180
cell area                       16,333 um2      16,232 um2
================== ============ =============== =========== ==========================================================

The spares add no timed endpoint (80,990 as before) and no clock sink (18,677 clock pins), so timing moves only where a rerouted net's coupling changed, by under 0.5 ps.
The drop is that of ECO 1 because its worst points are at the cost SRAMs and the spares draw leakage alone.

The first run rerouted 202 nets against the specification's 120 (two tie nets a cluster and ten more).
The router moved 92 released nets beside the new clusters to clear M2 spacing to the tie wires.
Holding those nets in place left shorts that the router could not clear, and a site of padding on each side of the spares reduced the 92 only to 83, so the target became 220 (review row S6).

The hand-off spare table (``make spare-table``) counts every reserve against its aim from the final DEF:

=================================================================== ===== =====
reserve                                                             found aim
=================================================================== ===== =====
flops within 30 um of a leaf of ``u_regs.u_settings_gate``          22    12
flops within 30 um of a leaf of ``u_regs.u_shadow_gate``            23    12
flops within 30 um of a leaf of ``u_regs.u_core.u_settings_gate``   33    12
AO21 within 30 um of a ``u_regs.u_ahb.ahb_hrdata`` flop             9     4
other gates within 30 um of a ``u_regs.u_ahb.ahb_hrdata`` flop      81    12
flops within 15 um of an AW pin and 30 um of an ungated leaf        8     4
inverters within 15 um of an AW pin                                 14    4
reserve flops with their hold delay cell within 10 um               22    22
=================================================================== ===== =====

The flops of the reserves at the ``axi_awprot[1]`` and ``axi_awprot[2]`` pins (clusters c51 and c52) lie more than 30 um from every ungated leaf, so only their inverters serve those pins.
The table finds a reserve cluster by its second hold delay cell, so a reserve cluster that lost that cell would be counted as a grid cluster.

The project's checks on the level passed: scan shift through all eight chains, no unknown control output after reset, SLVT 8.33%, ``clk`` insertion 292.7 ps and the worst port register +18.0 ps, the pins, the placed checks on the final layout (``110 of them unused spares outside the chains``), the hand-off views with their damaged copies, the spare table and its fault case (a copy without the AW reserve and one without a reserve flop's hold cell), and the chain rule's fault case (a spare flop clocked from a register-block leaf but on no chain).
The project's own equivalence check was not run on this level, whose netlist is ECO 1's with unconnected spares; the sign-off command's ``equiv`` and ``rtl`` passed.
``signoff run --release`` of the same layout (run 38, at 6f1ad3b, 3,110 s at -j 4 with 23.9 GiB at its peak, beside a CI run) ended::

    SIGNOFF PASS mrfc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

with nothing pending and every check run.
