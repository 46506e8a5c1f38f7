ECO 1 on the released database
==============================

ECO 1 adds ``AXI_ATTR`` and drives ``axi_awcache`` from a register (specification, ECO 1).
It was made as a scripted stage on the final database of Release 1.0.2, which ``make final`` rebuilds with the released hashes (final DEF e726eaca...), and judged as the level ``mrfc_eco1``.

Netlist change
--------------

``flow/mrfc_eco1/netlist.tcl`` writes the change gate by gate into the released database.
The patched RTL, synthesized with the released settings (83,902 cells, against 83,750 released), is the reference of equivalence and is not copied into the layout.

======================================== ======= =======================================================================
part                                     cells   contents
======================================== ======= =======================================================================
``u_regs.axi_attr``                      8 + 35  write decode of 0x07C from the captured address, reset to 0x33
``u_regs.shadow_axi_attr``               8 + 0   its D pins take the inverters of ``AXI_ATTR`` that the read leg uses
``u_regs.u_core.axi_attr``               8 + 9   one NAND2 or NOR2 each with the core reset
``u_axi.axi_awcache``                    4 + 20  grant from the next states of ``axi_awvalid`` and ``axi_awid[1]``, port inverters
read leg                                 22      load condition of the read data register, address 0x07C on the bus or held, AO21 at each D pin
start check                              5       legal ``ROW_CACHE`` and ``MAP_CACHE`` into the D pin of ``u_regs.u_check.pass``
removed                                  4       the tie cells ``_2386_``, ``_2387_``, ``_2407_`` and ``_2408_`` of ``axi_awcache``
======================================== ======= =======================================================================

That is 28 registers and 91 gates. Nine released D pins take a new gate in front (the eight read data bits and the pass register), and the next states of ``axi_awvalid`` and ``axi_awid[1]`` are read where the released logic makes them, ahead of any hold buffer.
The project's equivalence check (``make eco1-equiv``) proves the changed database's netlist equal to the patched RTL at every output, macro pin and register input from reset, with registers free, and its certificate is checked (EQUIVALENT).
The sign-off command's ``equiv`` check, against the patched synthesis, passes on all six items.

Layout change
-------------

``flow/mrfc_eco1/change.tcl`` removes the fill, adds the change, places the new cells and legalizes them with every released cell locked, joins clocks and chains, routes the changed nets, repairs, routes the repair's nets with antenna repair, and fills again.

- Places. Each new cell goes to the mean place of the cells and pins on its nets. The ``axi_awcache`` registers and their port inverters go 3 um inside their pins. Other new registers go no further than 30 um from the leaf driver of their clock branch.
- Clocks. Each new register joins the nearest leaf of the branch of a released register beside it: three leaves behind ``u_regs.u_settings_gate`` (4, 2 and 2 registers), two behind ``u_regs.u_shadow_gate`` (7 and 1), one behind ``u_regs.u_core.u_settings_gate`` (8), and two ungated leaves of ``clk`` for ``axi_awcache``, one of them the leaf of ``axi_awid[2]`` and ``axi_awid[3]``.
- Chains. The sixteen ``fclk`` registers join chain 7 and the twelve ``clk`` registers go two each to chains 1 to 6, each in front of the nearest register of its chain. The chains hold 2,531, 6 x 2,532 and 936 flops, and ``build/flow_eco1/scan_chains.tsv`` records them for the scan shift simulation.
- Routing. 224 nets were routed after the change and 52 after the repair, both rounds incremental; the router's last iteration left no violation in either, and the antenna check found none.
- Repair. No setup path needed repair. Hold repair at SS and FF on the extracted design found 22 endpoints and inserted 26 hold buffers, so the ECO adds 145 cells. The paths through the change's gates met hold before the repair (worst +19.7 ps at FF) and the released design met it at +12.0 ps, so the misses lay on the scan links that the new registers joined; their endpoints were not listed one by one. No released cell was resized, swapped or moved.

================================== ======================== ==============================
figure (flow's extraction)          after the change          after the repair and reroute
================================== ======================== ==============================
setup, func SS                      +18.0 ps                  +18.0 ps
hold, func FF                       -10.3 ps (37.1 ps TNS)    +12.1 ps
setup, shift SS                     +300.8 ps                 +300.8 ps
================================== ======================== ==============================

The worst setup of the design stays the released path (+18.0 ps in the flow's extraction).

Sign-off
--------

The whole sign-off run of the layout of b8621fd (``signoff run signoff/mrfc_eco1.toml --record`` at -j 8, its last check done after 2,314 s) gave SIGNOFF PASS, 29 checks passed and 5 not applicable, and wrote the level's record.

::

  PASS  equiv        6 of 6 items passed, 250 s
  PASS  frozen       7 of 7 items passed, 401 s
  PASS  gatesim      24 of 24 items passed, 1298 s
  PASS  ir           2 of 2 items passed, 1393 s
  PASS  clocks       16 of 16 items passed, 2024 s
  PASS  routing      6 of 6 items passed, 2314 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS mrfc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen placement pass 0 changes
  frozen clock_tree pass 0 changes
  frozen listed pass 0 frozen.except names that match no change
  goals cells_added pass 145 (at most 250)
  goals cells_removed pass 4 (at most 4)
  goals cells_moved pass 0 (at most 0)
  goals cells_resized pass 0 (at most 60)
  goals nets_rerouted pass 314 (at most 600)
  ir drop/VDD pass 2.3878 % (at most 3), 15 mV at u_rate.g_macro[0].u_sram.u_macro (69.974, 27.12)
  ir drop/VSS pass 2.4744 % (at most 3), 15.6 mV at u_rate.g_macro[1].u_sram.u_macro (106.694, 26.736)
  clocks port_skew/func/SS/clk pass 0.018609 ns (at most 0.05), u_axi.axi_awcache[1]$_SDFFE_PP1P_/CLK at 0.3154, mean 0.2968

=============================== ================ ================
figure                          ``mrfc``         ``mrfc_eco1``
=============================== ================ ================
setup, SS                       +29.9 ps         +29.9 ps
hold, FF                        +9.4 ps          +9.4 ps
static drop VDD, VSS            2.39%, 2.47%     2.39%, 2.47%
power at SS                     115.8 mW         115.9 mW
cells synthesized               83,750           83,902
cells placed                    108,039          108,180
cell area                       16,212 um2       16,232 um2
=============================== ================ ================

The worst setup and hold paths of the whole design are the release's.
The one port register that moved furthest from the mean clock arrival is ``axi_awcache[1]`` (+18.6 ps at SS, within the 30 ps aim), whose register sits at its pin 3 um from the die edge, farther from its leaf driver than the ``axi_awid`` registers.
The coverage of the patched RTL is 100% of lines and branches, and the mutant draws catch 29 of 30 and 17 of 20 with the release's four survivors; none of the drawn mutants lies in the ECO's logic, which the seven faults of ``make check-eco1-bench-faults`` cover instead (each caught: four by ``test=errors`` alone, three by every run).

Paths through the change
------------------------

``make eco1-eco-paths`` times every path through the ECO's cells on the final layout with the flow's extraction and the sign-off modes' constraints.

=========================================================== ======== ======== ==========
worst path through the change                               check    corner   slack (ps)
=========================================================== ======== ======== ==========
``axi_awready`` to ``u_axi.axi_awcache[2]``                 setup    SS       +23.5
``u_regs.u_core.axi_attr`` to ``u_axi.axi_awcache[0..1]``   setup    SS       +99.4
``u_axi.axi_awcache`` to ``axi_awcache[1]`` (output)        setup    SS       +177.5
``ahb_haddr``/``ahb_hready`` to ``ahb_hrdata[3]`` register  setup    SS       +498.6
``u_regs.shadow_axi_attr`` to the core copy (1 ns bound)    max      SS       +793.8
scan link into ``u_regs.shadow_stride1[4]``                 hold     FF       +12.1
scan link into ``u_axi.axi_awcache[3]``                     hold     FF       +16.1
``u_regs.axi_attr[7]`` to ``u_regs.shadow_axi_attr[7]``     hold     FF       +19.7
=========================================================== ======== ======== ==========

The grant path from ``axi_awready`` runs through the next state of ``axi_awvalid``, which the change taps after the released logic, and is the change's tightest path.

Runs
----

- A first layout placed the ``axi_awcache`` registers by their nets and then pulled them 30 um toward an ungated leaf, which left them near x 150 um, up to 60 um from their pins (x 87 to 126 um). That layout's sign-off of the logic, timing, layout and deck groups passed every check but ``frozen``, whose exception list did not yet name the four removed tie cells and the 28 added clock sinks (setup +29.8 ps, hold +9.4 ps, drop 2.47%, 148 cells added, 317 nets rerouted). The registers were then placed at their pins, like those of ``axi_awid``.
- The sign-off command's netlist reader refused a new gate whose instance and output net had one name, so gates are named ``eco1_gate_NAME`` and their nets ``eco1_NAME``.
- A probe of ``frozen`` on a copy of the released DEF with one fill cell removed and one moved counted no change, so the stage removes and refills the fill freely.
- The early sign-off of the patched RTL's synthesis failed on four exceptions of the scan constraints that match no path before the chains exist, so CI runs the early sign-off on the ECO's changed DEF, where all pass.
- The testbench's new run made thirteen, one more than the sign-off command takes, so ``test=errors`` runs the attribute checks after its own.
