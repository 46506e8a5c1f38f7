ECO 2 in metal alone
====================

ECO 2 adds ``PROT`` to ``AXI_ATTR`` and drives ``axi_awprot`` from registers (specification, ECO 2).
It was made as a scripted stage on the final database of the tape-out base ``mrfc_spare`` (final DEF b773c4eb...) and judged as the level ``mrfc_eco2``.

Netlist change
--------------

``flow/mrfc_eco2/netlist.tcl`` maps the change onto free spares, and the stage stops if it would create, remove, move or resize a cell.
The patched RTL, synthesized with the released settings (83,571 cells, against 83,916 for ECO 1's), is the reference of equivalence.
The 12 new registers map onto spare flops on leaves of their own branches, within 1.1 to 27.3 um of the leaf driver.
21 gates (3 inverters for the register's true value, 3 AOI22 write selects, 6 NOR2 with the fabric and core resets, 3 NOR2 with the AXI master's reset, 3 AO21 read legs and 3 port inverters), 8 BUFx2 repeaters on the core copy's way north and 2 hold delay cells in scan links complete it, 43 spares in all.
``runs/eco2_spares.rst`` lists each used spare with its function, and ``runs/eco2.png`` shows them.

.. image:: eco2.png

The three tie cells that drove ``axi_awprot`` keep a net of their own, with nothing on it, because the sign-off command counts a cell whose only net is removed as a removed cell.

The project's equivalence check (``make eco2-equiv``) compares a netlist of the changed database without the 793 unused spares and with the 12 used flops under the names that the patched synthesis gives their registers.
It proved the netlist equal to the patched RTL at every output, macro pin and register input from reset, with registers free, in 5 minutes (EQUIVALENT, certificate checked).
Without the renaming it had not finished after 25 to 30 minutes.

Layout change
-------------

``flow/mrfc_eco2/change.tcl`` keeps the fill, reconnects the spares, tears up the wires of the nets that lost a pin and routes incrementally on M2 to M7.
Nets that only gained a pin (clock leaves, scan enables and ECO 1's nets) keep their wires, and the router adds the branch.

- Clocks. ``AXI_ATTR.PROT`` is on two leaves of ``u_regs.u_settings_gate``, the start copy on three of ``u_regs.u_shadow_gate``, the core copy on two of ``u_regs.u_core.u_settings_gate`` and the ``axi_awprot`` registers on three ungated leaves of ``clk`` at the north edge.
- Chains. The six ``fclk`` flops join chain 7, and the six ``clk`` flops go one each to chains 1 to 6, each in front of a flop on its own leaf. No chain-0 flop sits on any of ECO 2's leaves, so every ``clk`` flop needs its own chain from 1 to 6, and the core copies reach only chains 1 to 4. The chains hold 2,531, 6 x 2,533 and 942 flops.
- Hold. The links into ``spare_c21_ff1`` and ``spare_c34_ff0`` took a spare hold delay cell each, which took the first from +5.6 ps to +21.2 ps at FF.
- Placement of the pin registers. The ``axi_awprot[2]`` register sits about 40 um from its pin, because chain 5 is reached only from the leaf of ``u_axi.axi_awcache[1]``.

=========== ============== ================================================================= =========
check       mode, corner   worst path through the change (flow's extraction)                 slack
=========== ============== ================================================================= =========
setup       func, SS       ``spare_c34_ff0`` through its port inverter to ``axi_awprot[2]``   +197.1 ps
setup       func, SS       core copy through the repeaters to ``spare_c34_ff0/D``            +543.2 ps
setup       func, SS       read leg to ``ahb_hrdata[10]``                                    +540.4 ps
setup       func, SS       start copy to core copy                                           +866.7 ps
setup       func, FF       to ``axi_awprot[2]``                                              +305.9 ps
setup       shift, SS      to ``ahb_hrdata[10]``                                             +342.0 ps
setup       shift, FF      to ``ahb_hrdata[10]``                                             +650.5 ps
hold        both, FF       scan link into ``spare_c34_ff0/SI``, through its hold cell        +12.3 ps
hold        both, FF       scan link into ``spare_c45_ff1/SI``                               +14.8 ps
hold        both, SS       the same two scan links, at their worst                           +31.9 ps
=========== ============== ================================================================= =========

Masks
-----

Against the final DEF of ``mrfc_spare``, every component and fill cell keeps its master, place and orientation, the supply nets are unchanged, and M8, M9, V7 and V8 have no change.
The wiring of 109 nets changed on M2 to M7 and their vias.
No M1 wire changed, but the V1 vias that land on reconnected spare pins (169 added, 136 removed) count as M1 changes in the sign-off command's layer check, so M1 is not among the held layers of the configuration.

Sign-off
--------

The whole sign-off run of this layout (run 36, working tree of 33760d4 with the stage as committed, 1,908 s at -j 8, peak 25.2 GiB) failed on two checks::

  FAIL  equiv        registers: 100 of 18675 registers' next states are undecided: u_quant.u_recode.high_product[125], ...
  FAIL  record       runs/signoff.csv has no row for mrfc_eco2: run once with --record, and commit it

  frozen base_layers pass 0 changes
  frozen layer/M8 pass 0 changes
  frozen clock_tree pass 0 changes
  goals cells_added pass 0 (at most 0)
  goals cells_moved pass 0 (at most 0)
  goals cells_resized pass 0 (at most 0)
  goals nets_rerouted pass 109 (at most 250)
  slack setup/func/SS pass 0.029772 ns (at least 0)
  electrical slew/func/TT pass 0 pins over; worst spare_c53_nor1/A 0.2218 ns (at most 0.32)
  clocks port_skew/func/SS/clk pass 0.020024 ns (at most 0.05), u_axi.axi_awcache[1]$_SDFFE_PP1P_/CLK

Every other check passed, timing, electrical rules, clocks, routing, DRC and LVS among them.
The undecided registers lie in the quantizer, which ECO 2 does not touch.
The layout keeps the quantizer's released logic, while the synthesis of the patched RTL maps it afresh (38,825 cells of ``u_quant``, against 39,153 in ECO 1's synthesis and 38,883 released).
``mrfc_eco1`` and ``mrfc_spare`` prove the same layout logic equal to ECO 1's synthesis in 250 to 320 s, and ECO 2's synthesis gives the same netlist on every run, because the synthesis is deterministic.
A run with ``patience = 4`` left the same 100 registers undecided after 2,494 s, since the prover's conflict limit binds rather than its time-out.
A synthesis of the patched RTL that keeps the port times of ECO 1's synthesis for the units that ECO 2 does not touch would map the quantizer as ECO 1's did, but the synthesis ignored those times, because the released settings build no unit apart, and gave the same cell count and timing estimate.
The item stands in ``tb/pending`` as a ``tool:`` row, with the project's equivalence proof standing in for it.

The whole run again with ``--record`` and that row (run 37, 2,279 s at -j 8 with 29.1 GiB at its peak beside a CI run) ended::

    SIGNOFF OPEN mrfc_eco2 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

and wrote the level's 17 figures to ``runs/signoff.csv``.
