# Martingale-RFC

Martingale-RFC (`mrfc`) is the reference-frame compressor and writer of a mobile SoC's video decoder.
It takes one 4x4 block of 10-bit samples a cycle from the loop filter, transforms each 16x4 tile with a two-dimensional Haar lifting, costs it at four quantizer steps in parallel, keeps the finest step that fits the tile's byte target, and writes the packed rows and a per-row size map over AXI4.
A rate controller turns the frame's byte budget into per-tile targets at every row end.
The block also carries the decoder's 277-wire read-return bus from its north to its south edge through two register stages.
It is built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the bus plan in [doc/bus_plan.rst](doc/bus_plan.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Status

The whole sign-off run of commit a30325e gave **SIGNOFF PASS** (28 checks passed, 6 not applicable), and the project's own checks passed on the same layout.
Every figure below comes from that run unless its row names another.
The RTL was frozen at commit 64dcee4, and the outline is fixed at 205.308 x 287.550 um.
`.ci/run` passed on a clean clone of commit c145fc6 in 19 minutes, and `make gds` in that clone then rebuilt a final DEF identical, byte for byte, to the signed-off one in under 3 minutes more.

Closed: function (bench, gate-level runs, coverage, mutants), equivalence, structure, crossings, timing in both modes at SS, TT and FF, clocks, electrical rules, placement, routing, grid, power, static drop, DRC and LVS, the throughput, turnaround and pass-through goals, the scan shift through all eight chains, the reset check, the SLVT share and the port-register skew.

Open:

- Seven mutants survive: three appear to change no output, and four are reachable but not reached by any run ([runs/mutants.rst](runs/mutants.rst)).
- The DRC deck samples 122 of the die's 609 windows, as the sign-off command does for a die of this size.
- Timing through the SRAMs rests on their typical-only Liberty views with a 10% derate, so those figures are estimates.
- No ECO has been needed, so the flow has no ECO stage yet.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty | setup +43.7 ps (SS), hold +6.0 ps (FF) | sign-off, a30325e |
| fabric clock, scan shift | 400 MHz; 100 MHz in shift | met in both modes; shift setup +289.5 ps | sign-off, a30325e |
| port budgets | sample 350/400 ps, AXI 550/550, pass-through 500 in and 450 out, AHB 1.25 ns | met (sdc, slack) | sign-off, a30325e |
| pass-through latency | exactly 2 cycles | 2 in every beat of every run | bench, a30325e |
| rate-loop turnaround | at most 10 cycles | 8 | bench, a30325e |
| throughput | 4 cycles a tile inside rows | 4.000 | bench, a30325e |
| outline | north-south 1.4 times east-west, 52% at RTL freeze | 205.308 x 287.550 um, 52.0% at the floorplan, 55.9% routed | floorplan, sign-off |
| layers | signals on M1 to M7 | signals routed on M2 to M7, M8 and M9 power only | sign-off routing |
| SLVT share | at most 32% | 6.78% of 108,655 cells | `make check-vt`, a30325e |
| static IR drop | at most 3% per rail at SS | VDD 2.36%, VSS 2.44% | sign-off, a30325e |
| port-register skew | within 30 ps of the mean | +15.7 ps worst (clk, SS after the tree), +12.9 ps on the final layout | `make clock-report`, a30325e |
| clock insertion | under 300 ps | 288 ps (clk, SS, final layout) | sign-off, a30325e |
| scan | 8 chains, 0 to 6 on clk, 7 on fclk | 7 x 2,530 and 919 flops, all shift correctly | `make check-scan`, a30325e |
| cells | planned 83,130 logic cells at 4 trial steps (the first estimate was about 50,000; ceiling 100,000) | 83,750 synthesized, 108,655 placed | sign-off, a30325e |
| power | | 115.8 mW at SS, 91.5 mW of it in the macros | sign-off, a30325e |

## Building

The project needs the installed tools of the ASAP7 flow on this machine, and the sign-off command `signoff`, which is the project's sign-off.
[tools/README.rst](tools/README.rst) lists the synthesis, layout, simulation and equivalence tools and which step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lint, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its fault checks, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make test` | the testbench's runs in Verilator |
| `make place`, `make cts`, `make route`, `make final`, `make gds` | the layout flow stage by stage, each stage rerun only when its inputs change |
| `make checks`, `make clock-report` | the project's own checks: scan shift through all chains, no unknown control output after reset, SLVT share, port-register skew |
| `make bus-plan`, `make handoff` | the bus plan table, and GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC in build/handoff |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks |

`build/` holds every result and is not committed.
The runs that decided something are listed in [runs/runs.rst](runs/runs.rst).
