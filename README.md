# Martingale-RFC

Martingale-RFC (`mrfc`) is the reference-frame compressor and writer of a mobile SoC's video decoder.
It takes one 4x4 block of 10-bit samples a cycle from the loop filter, transforms each 16x4 tile with a two-dimensional Haar lifting, costs it at four quantizer steps in parallel, keeps the finest step that fits the tile's byte target, and writes the packed rows and a per-row size map over AXI4.
A rate controller turns the frame's byte budget into per-tile targets at every row end.
The block also carries the decoder's 277-wire read-return bus from its north to its south edge through two register stages.
It is built flat in ASAP7 at 1.0 GHz with 14 SRAM macros, and as a speed grade, `mrfc_1g2`, at 1.2 GHz in the same outline with the same pins.
ECO 1 (`mrfc_eco1`) changes the released block's routed database so that software sets the AXI write attributes of the row streams and size maps.
Release 1.3 adds the tape-out base `mrfc_spare`, which is `mrfc_eco1` with 836 spare cells in its free sites, and ECO 2 (`mrfc_eco2`), a change made on that base in metal alone so that software sets `AWPROT`.

![routed layout](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the bus plan in [doc/bus_plan.rst](doc/bus_plan.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Release 1.3: spare cells and ECO 2 in metal alone

Release 1.3 adds two levels on the final database of `mrfc_eco1`, whose netlist and final DEF keep their hashes (`runs/release_eco1.sha256`, checked by `make signoff`).
`mrfc_spare` is the database to tape out for the function of Release 1.2, and `mrfc_eco2` is its metal-only revision (specification, spare cells and ECO 2; review rows S1 to S6).

- `mrfc_spare` (`flow/mrfc_spare/spare.tcl`): 55 spare clusters of 15 or 16 LVT cells (two scan flops, NAND2, NOR2, inverters, a buffer, hold delay cells, AO21, AOI22, XOR2 and a tie cell of each kind), 44 on a 30 um grid and 11 reserves by the register block's clock gates, its read data register and the AW pins, 836 cells or 0.77% of the block. Every start cell stays locked, every spare input is tied, and only the tie nets are routed. The hand-off spare table (`make spare-table`) lists each spare and counts every reserve against its aim, and the chain check leaves unused spare flops outside the chains ([runs/spare.rst](runs/spare.rst)).
- ECO 2: `AXI_ATTR` bits 10 to 8 hold `PROT`, the `AWPROT` of every burst, reset 0 and copied at each accepted start; `axi_awprot` is driven by registers on the ungated `clk` that follow the core copy, each through an inverter at its pin (interface description, registers). The patches in `eco/` apply after ECO 1's (`make eco2-source`, `make check-eco2-patch-fault`), and the patched testbench checks every burst's `AWPROT`, its stability while `axi_awvalid` is high and the field's resets, reads and mid-frame writes; nine faults of ECO 2's logic each fail a run (`make check-eco2-bench-faults`).
- ECO 2's layout (`flow/mrfc_eco2/change.tcl`) reconnects 43 spares: 12 flops on leaves of their own clock branches, 21 gates, 8 repeaters and 2 hold delay cells in scan links. No cell is added, removed, moved or resized and the fill stays. Only wires on M2 to M7 and their vias change (109 nets); M8, M9, V7 and V8 and every cell and fill cell are held, and no M1 wire changes, though V1 vias land on the reconnected pins ([runs/eco2.rst](runs/eco2.rst), [runs/eco2_spares.rst](runs/eco2_spares.rst)).

![ECO 2 spares](runs/eco2.png)

| figure | target (specification) | `mrfc_spare` (run 35) | `mrfc_eco2` (run 36) | `mrfc_eco1` |
|---|---|---|---|---|
| cells added | spares 540 to 1,080; ECO 2 none | 836 | 0 | 145 |
| cells removed, moved, resized | 0 | 0, 0, 0 | 0, 0, 0 | |
| nets rerouted | at most 220 (S6); ECO 2 at most 250 | 202 | 109 | 314 |
| setup (SS), hold (FF) | met | +29.9 ps, +9.4 ps | +29.8 ps, +9.4 ps | +29.9 ps, +9.4 ps |
| worst setup, hold through ECO 2 | met | | +197.1 ps (`axi_awprot[2]`), +12.3 ps (scan link, flow's extraction) | |
| static drop VDD, VSS | at most 3% | 2.39%, 2.47% | 2.39%, 2.47% | 2.39%, 2.47% |
| power (SS) | | 115.86 mW (leakage 3.868 mW) | 115.9 mW | 115.85 mW (3.860 mW) |
| chains 0 to 7 | clk chains within 2 | 2,531, 6 x 2,532, 936 | 2,531, 6 x 2,533, 942 | the same as `mrfc_spare` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | **SIGNOFF OPEN**, 28 passed, open `equiv` (run 37, below) | PASS |

`mrfc_spare`'s whole sign-off run (run 35, the layout that cccf7a7 rebuilds, final DEF b773c4eb...) gave **SIGNOFF PASS** (29 passed, 5 not applicable), with `frozen` keeping ports, pins, pin order, outline, placement, clock tree and logic against ECO 1's final DEF, and wrote the level's record.
`signoff run --release` of the same layout in the working tree (run 38, 3,110 s at 4 threads, peak 23.9 GiB, beside a CI run) then gave **SIGNOFF PASS** as a release, 30 passed and nothing pending.
The project's checks on it all pass: scan shift through all eight chains, no unknown control output after reset, SLVT 8.33%, `clk` insertion 292.7 ps and port-register skew +18.0 ps, pins, the placed checks with the chain rule, the hand-off views and their damaged copies, the spare table and both new fault cases.

`mrfc_eco2`'s whole sign-off run (run 36, the layout of 33760d4, final DEF 337d8e34...) passed every check but two: `record`, which needed a run with `--record`, and `equiv`, which leaves 100 of 18,675 registers of the quantizer's products undecided against the patched RTL's synthesis.
ECO 2 does not touch the quantizer, whose logic in the layout is the release's, while the patched RTL's synthesis maps it afresh; a run at patience 4 left the same registers undecided after 2,494 s, because the prover's conflict limit binds.
That item stands in `tb/pending` as a `tool:` row, and the project's equivalence check (`make eco2-equiv`), which proves the changed database equal to the patched RTL at every output, macro pin and register input, stands in for it.
The run again with `--record` and that row (run 37, 2,279 s at 8 threads, peak 29.1 GiB beside a CI run) gave **SIGNOFF OPEN** for `mrfc_eco2` (28 passed; open: `equiv`) and wrote the level's record.
`frozen` passed with base layers, clock tree and the held layers unchanged and the 12 used flops as the only added clock sinks, and every other check passed, timing, electrical rules, clocks, DRC and LVS among them.
The project's checks on `mrfc_eco2` pass: equivalence with the patched RTL, scan shift through all eight chains, no unknown control output after reset, the clock report and its fault case, pins, the placed checks with the chain balance on its final layout, the paths through the change, the hand-off views and their damaged copies, and the used-spare table and picture.

## Release 1.2: ECO 1, programmable AXI write attributes

Release 1.2 adds the level `mrfc_eco1`: the released `mrfc` with a register `AXI_ATTR` at 0x07C that sets `AWCACHE` for the row streams (bits 3 to 0) and the size maps (bits 7 to 4), reset 0x33, copied at each accepted start and refused at start when either field holds a value that AXI4 reserves; `axi_awcache` is a register loaded with `axi_awid` (specification, ECO 1; interface description, registers).
It is a functional ECO on the routed database of Release 1.0.2, which `make` still rebuilds with its hashes, since the RTL, testbench and scripts that build it are unchanged.

- The RTL and testbench changes are patches in `eco/`, which `make eco1-source` applies to copies under `build/eco1/source` and which stop the build when they no longer apply (`make check-eco1-patch-fault`). The patched testbench checks every burst's `AWCACHE` by kind in every run, and `test=errors` runs the attribute checks after its own.
- The netlist change is a script on the released final database (`flow/mrfc_eco1/netlist.tcl`): 28 registers under the names that synthesis gives them, 91 gates, a read leg beside the released read multiplexer, and the four tie cells of `axi_awcache` removed. The project's equivalence check proves the changed netlist equal to the patched RTL, and the sign-off command's `equiv` proves it equal to the patched RTL's synthesis.
- The layout change (`flow/mrfc_eco1/change.tcl`) locks every released cell, places the new cells by their nets and the `axi_awcache` registers at their pins, joins each new register to a leaf of its own clock branch and to a chain (review items E1, E4), routes incrementally, repairs at SS and FF on extracted parasitics with buffers alone, and routes the repair's nets again with antenna repair before fill (E2, E3). [runs/eco1.rst](runs/eco1.rst) records the change and the paths through it.
- `signoff/mrfc_eco1.toml` includes the locked limits of `mrfc` under the ECO's name, and its `[frozen]` table keeps ports, pins, pin order, outline, placement and clock tree against the released final DEF, with the four removed tie cells and the 28 new clock sinks as its exceptions. The specification's targets for the change stand as goals (E5).

![ECO 1 cells](runs/eco1.png)

The whole sign-off run of the ECO's layout (run 24 in [runs/runs.rst](runs/runs.rst), working tree after e652723, the layout that every later commit rebuilds) gave **SIGNOFF PASS** for `mrfc_eco1` (29 checks passed, 5 not applicable), with its `[frozen]` check passing and no released cell moved:

| figure | target (specification) | `mrfc_eco1` | `mrfc` |
|---|---|---|---|
| cells added | at most 250 | 145: 28 registers, 91 gates, 26 hold buffers | |
| cells removed | at most 4 | 4 tie cells | |
| cells moved | 0 | 0 | |
| cells resized | at most 60 | 0 | |
| nets rerouted | at most 600 | 314 | |
| setup (SS), hold (FF) | met | +29.9 ps, +9.4 ps | +29.9 ps, +9.4 ps |
| worst setup, hold through the change | met | +23.5 ps (`axi_awready` to `axi_awcache[2]`), +12.1 ps at FF (flow's extraction) | |
| static drop VDD, VSS | at most 3% | 2.39%, 2.47% | 2.39%, 2.47% |
| power (SS) | | 115.9 mW | 115.8 mW |
| chains 0 to 7 | clk chains within 2 | 2,531, 6 x 2,532, 936 | 2,531, 6 x 2,530, 920 |
| coverage; mutants | 90%; 85% and 70% | 100%/100%; 29 of 30, 17 of 20 | the same |

Release 1.2 is commit 5a1aaf1; the commits after it add the release records and this README.
In a clone of 9c36b07 (the content of 5a1aaf1 and the records) into an empty folder with an empty build folder, one `make signoff` built and signed off all three levels in 6,155 s (102.6 minutes, one machine with 15 cores) and gave **SIGNOFF PASS** for `mrfc` and `mrfc_1g2` (29 checks passed, 5 not applicable) and for `mrfc_eco1` (30 passed, 4 not applicable), with every record, `frozen` and the ECO's goals passing, every project check of the three levels passing and `mrfc`'s netlist and final DEF equal to the released hashes.
`signoff run --release` of each level then gave **SIGNOFF PASS** in the same clone with nothing pending: `mrfc` and the grade side by side at 4 threads each in 2,962 s and 2,922 s, and `mrfc_eco1` at 8 threads in 1,906 s. The longest gate-level runs were `test=tall_plane1` at 72.1 s (`mrfc`) and 71.7 s (grade), and `test=tall` at 66.8 s (ECO), each 6% of the 1,200 s time-out ([runs/release.rst](runs/release.rst)).
The first clean-clone runs of this release failed and are recorded there: `make signoff` of 3004c2d at the grade's hand-off SDC (fixed in e1500e8), and the ECO part of e1500e8's run on the missing synthesis of the patched RTL (fixed in 5a1aaf1), after which `make -j 2 THREADS=6 signoff-eco1` of 5a1aaf1 gave SIGNOFF PASS in the same clone; two earlier release-bar runs were killed by the machine's memory limit beside the make-signoff runs.
`.ci/run` passed with an empty HOME on a clean clone of 2eca486 in 1,882 s with nothing else running, and on a clean clone of 3004c2d in 2,518 s beside the first release run; the CI of 9c36b07 passed in 2,209 s.

The project's checks on the ECO level all pass: equivalence of the changed netlist with the patched RTL, scan shift through all eight chains, no unknown control output after reset, SLVT 8.39%, port-register skew within 30 ps (worst `axi_awcache[1]`, +18.0 ps in the project's clock report and +18.6 ps in the sign-off command's) and routed `clk` insertion 292.7 ps, pins, the placed checks with the chain balance on the final layout, the hand-off views in `build/handoff_eco1` with their damaged-copy cases, and the seven faults of the ECO's logic, each failing a run of the patched testbench.

## Release 1.1: the speed grade at 1.2 GHz

Release 1.1 adds the level `mrfc_1g2`: the same function, ports, pins, outline, macros and bumps, with `clk` at 0.8333 ns and every crossing and asynchronous-input bound at 833.3 ps.
`mrfc` is unchanged: its synthesized netlist, placed DEF and final DEF keep the hashes in `runs/release.sha256`.

- The grade has its own design file (`designs/mrfc_1g2.json`, the define `MRFC_1G2`), top SDC files, synthesis constraints, flow settings, grid, build folders and sign-off configuration (`flow/mrfc_1g2/`, `signoff/mrfc_1g2.toml`), which `mrfc` never reads. `make grade-TARGET` runs any target on them. CI compares `mrfc`'s placed DEF with the release build's hash, and that check fails on a grid change in the shared grid script (review items G4, G11).
- The grade's own synthesis, placed and clock-built, decided the RTL: no class misses by more than 5% of the period at placement (quantizer products -31.5 ps, `axi_awaddr` -9.4 ps, both met after the tree), so no stage of the first plan was built and the grade adds no flop. The RTL is the release's, the rate loop keeps its 8-cycle schedule, and the specification's section "Speed grade at 1.2 GHz" tables each planned fix with its measured slack (review items G3, G8, G10; [runs/grade_baseline.rst](runs/grade_baseline.rst)).
- The tree balances its gated branches: every one of the 72 clock gates lies within -8.8 to +12.0 ps of the ungated mean at SS after the tree (G9).
- The grid adds two M8 straps of the bump's rail on every bump row, so each bump feeds three M8 straps; the drop falls from 2.87%/2.98% to 2.04%/2.02% with the placement unchanged, and the abstract's supply pins carry 23 M8 straps each (G2; [runs/grade_grid.rst](runs/grade_grid.rst)).
- The floorplan check holds the grade to its own figure, 52.7% from its scan netlist (G12).

![mrfc_1g2 by unit](runs/units_1g2.png)

Release 1.1 is commit 1f89f93; the commits after it add the run records, this README, the integration notes and a shared file of the grade's timing scripts, none of which the sign-off runs read.
In a clone of 1f89f93 into an empty folder with an empty build folder, `make signoff` built and signed off both levels side by side in 3,978 s (66.3 minutes, one machine with 15 cores) and gave **SIGNOFF PASS** for each (29 checks passed, 5 not applicable), with every project check passing on both and `mrfc`'s netlist and final DEF equal to the released hashes:

| figure | `mrfc` | `mrfc_1g2` |
|---|---|---|
| clk | 1.0 ns | 0.8333 ns |
| setup (SS), hold (FF) | +29.9 ps, +9.4 ps | +22.2 ps, +9.6 ps |
| static drop VDD, VSS | 2.39%, 2.47% | 2.04%, 2.02% |
| power | 115.8 mW | 139.3 mW |
| cells synthesized | 83,658 | 88,137 |
| clk insertion (SS, final) | 292.7 ps | 294.2 ps |
| SLVT | 8.41% | 11.64% |
| coverage; mutants | 100%/100%; 29 of 30, 17 of 20 | the same |

The longest gate-level run of `mrfc` was `test=tall_plane1` at 87.8 s, 7% of the 1,200 s time-out.
`signoff run signoff/mrfc.toml --release` and `signoff run signoff/mrfc_1g2.toml --release` then each gave **SIGNOFF PASS** as a release in the same clone, side by side in 3,144 s and 3,118 s, with nothing pending; the longest gate-level runs were 82.2 s (`mrfc`, `test=tall_plane1`) and 79.5 s (grade, `test=tall`), 7% of the time-out.
`.ci/run` passed with an empty HOME on clean clones of e5312e0 (1,751 s), 84a245c (1,646 s, beside the release runs) and 5ce9c6e (1,443 s, the last change to anything CI reads), with the grade's CI steps and the placed-DEF hash check among them.
The runs are recorded in [runs/release.rst](runs/release.rst), the grade's worst paths and report excerpts in [runs/grade_signoff.rst](runs/grade_signoff.rst).

## Release 1.0.2

Release 1.0.2 changes the testbench only, so that it runs at any core period from 0.8 to 1.0 ns and can judge the 1.2 GHz speed grade; it is locked as released for that grade.
The RTL, constraints and layout are those of Release 1.0.1: the synthesized netlist and the final DEF keep the hashes in `runs/release.sha256`, which `make ci` and `make signoff` compare.

- At a `clk` period below 0.9317 ns `test=resets` stopped with the simulator's "Missed a time slot?", because its `frst_n` release sweep waited a negative time (review item G6). The sweep's lead now follows the period, and both clocks run on whole picoseconds. Every run passes at 0.8, 0.8333, 0.9 and 1.0 ns on the released RTL, and `make ci` runs them all at the grade's 0.8333 ns as a step of its own, next to a copy of the bench with the old lead that must fail there.
- `test=workload` measures the row gap at the sample port from the handshakes alone (`FIGURE row_gap_cycles`) and requires the 5 cycles that the specification gives, so a turnaround that `TURN_MAX` under-counts still fails a run (review item G7). `make check-turnaround-fault` shows rate loops 3 and 5 cycles longer, with `TURN_MAX` counting short, failing the workload run on the gap alone, and a loop 2 cycles longer (turnaround 10) passing every run.
- The frame start and feed that five tasks repeated is one task, `bench::start_and_feed`; every run's log is unchanged apart from the new figure.
- The sign-off record `runs/signoff.csv` holds the new figure.

Release 1.0.2 is commit 4751404; the commits after it add the grade's plan, the testbench lock, the run records and this README.
In a clone of 4751404 into an empty folder with an empty build folder, `make signoff` ran end to end in 3,098 s (51.6 minutes, on one machine with 15 cores, shared with `.ci/run` from its 33rd minute) and gave **SIGNOFF PASS** (29 checks passed, 5 not applicable), with every project check passing, the netlist and final DEF equal to the released hashes, and every figure equal to that of 1.0.1.
The longest gate-level run was `test=tall` on the final netlist at 90.8 s, 8% of the 1,200 s time-out ([runs/run_times.rst](runs/run_times.rst)).
`.ci/run` passed on a clean clone of 4751404 with an empty HOME in 1,317 s, running every testbench run at 0.8333 ns, the old sweep lead failing there and the turnaround faults among its steps.
`signoff run signoff/mrfc.toml --release` then gave **SIGNOFF PASS** as a release in the same clone in 2,440 s, with nothing pending and a longest gate-level run of 90.7 s (`test=tall_plane1`, final netlist).
The runs are recorded in [runs/release.rst](runs/release.rst).

The testbench of 1.0.2 is locked for the 1.2 GHz grade: `runs/bench.sha256` holds the hashes of its files and of the bench sections of both design files, and `make ci` compares them (`make check-bench-lock`).

## Release 1.0.1

Release 1.0.1 is commit 6b41148; the commits after it add the run records, the README and the script that tabulates run times.
Its final DEF (sha256 e726eaca...) is the layout of Release 1.0 with every pin fixed: the 668 pins that the pin placer had put within ranges keep their positions and are now FIXED, and no other line of the DEF differs.
The synthesized netlist is that of Release 1.0 (sha256 9cc8af07...), and `runs/release.sha256` holds both hashes, which `make ci` and `make signoff` compare.
The RTL was frozen at commit 64dcee4 and changed once since, in commit e96f5cd, for a fault that the testbench found (review item R33).
The outline is fixed at 205.308 x 287.550 um, and every pin is placed from `flow/pins.csv`, the pin assignment of the abstract.

Release 1.0 was commit 163e798.
Its clean-clone `make signoff` gave SIGNOFF PASS on the machine of its run, where the longest gate-level run (`test=tall` on the final netlist) took 310.8 s of the 1,200 s time-out.
On a second machine of the same kind the same run took about 1,174 s, two of its four starts found no verdict within 20 minutes, and the sign-off failed in gatesim (review item R36).
Release 1.0.1 splits the tall geometry over two runs, each of which processes 33,568 tiles against the 131,008 of the old run, fixes every pin, and adds the check of the released hashes.

In a clone of 6b41148 into an empty folder with an empty build folder, `make signoff` ran end to end in 3,309 s (55.2 minutes, on one machine with 15 cores, shared with `.ci/run` for its last 20 minutes) and gave **SIGNOFF PASS** (29 checks passed, 5 not applicable), with every project check passing.
The longest gate-level run was `test=tall_plane1` on the final netlist at 82.4 s, 7% of the sign-off's 1,200 s time-out and under a third of the quarter that the block allows itself ([runs/run_times.rst](runs/run_times.rst) gives every run's RTL and gate-level time, before and after).
`.ci/run` passed on a clean clone of 6b41148 with an empty HOME in 1,437 s, while the release runs shared the machine.
`signoff run signoff/mrfc.toml --release` then gave **SIGNOFF PASS** as a release in the same clone in 2,404 s, with nothing pending and a longest gate-level run of 95.6 s (`test=tall`, final netlist).
The runs are recorded in [runs/release.rst](runs/release.rst).

## Speed grade at 1.2 GHz: first look

The grade `mrfc_1g2` is the same block at a core clock of 0.8333 ns, with the same ports, pins, outline and function.
Its limits are `signoff/mrfc_1g2.limits.toml`, its configuration `signoff/mrfc_1g2.toml`, its design file `designs/mrfc_1g2.json` (the release's RTL with the define `MRFC_1G2`, which selects nothing) and its top SDC files `constraints/mrfc_1g2_func.sdc` and `constraints/mrfc_1g2_shift.sdc`, whose core period and every crossing and asynchronous-input bound are 833.3 ps.
The configuration takes the layout's flow folder as a variable, so the grade's checks can judge the release layout: `make grade-timing`, `make grade-signoff-timing` and `make grade-signoff-drop` do so on the flow folder of the build.

The release layout under the grade's constraints, from runs on 2026-12-24 of the Release 1.0.1 layout (final DEF e726eaca...):

| figure | at 1.0 GHz (release) | at 1.2 GHz | record |
|---|---|---|---|
| setup, func SS | +29.9 ps | -136.8 ps, -58.6 ns over 1,065 endpoints | [runs/grade_timing.rst](runs/grade_timing.rst) |
| setup, func FF and TT; shift SS | met | +57.6 ps, +3.6 ps; +215.0 ps | runs/grade_timing.rst |
| hold, FF | +9.4 ps | +9.4 ps | runs/grade_timing.rst |
| power | 115.8 mW | 138.1 mW (grade's macro estimates) | [runs/grade_drop.rst](runs/grade_drop.rst) |
| static drop VDD, VSS (limit 3%) | 2.39%, 2.47% | 2.85%, 2.96% | runs/grade_drop.rst |

The trial quantizers' partial products hold 86% of the negative slack.
The rate controller, the AXI master, the AXI inputs (`axi_wready`, -103 ps), the sample port's sideband inputs (-59 ps) and the AXI write address outputs (-29 ps) fail too; the AXI write data outputs pass by 37 ps, where the release's bus plan predicted about -4 ps.
Six of the rate loop's nine steps fail at 0.8333 ns.
The worst drop of each rail stays at a cost SRAM, 0.3 mV under the limit on VSS.
The first plan drawn from these runs (a quantizer stage, a ninth rate-loop cycle, port stages and restructures) was set aside when the grade's own synthesis met every class within 5% of the period; Release 1.1 above gives the result.

## Status

Every figure of `mrfc` and `mrfc_1g2` in this README comes from the clean-clone `make signoff` of Release 1.1 (commit 1f89f93), for both levels, unless its row names another run; the grade's figures equal those of its whole sign-off run in runs/grade_signoff.rst.
The figures of `mrfc_eco1` come from its whole sign-off run (run 24) and the project's checks on the same layout; the clean-clone `make signoff` and `--release` runs of 9c36b07 (runs 29 to 34) gave the same figures for all three levels.
The figures of `mrfc_spare` and `mrfc_eco2` come from their whole sign-off runs in the working tree (runs 35 to 37, the layouts that cccf7a7 and 33760d4 rebuild) and the project's checks on the same layouts; neither level has had a clean-clone `make signoff` yet, and `mrfc_spare` passed `--release` in the working tree (run 38).

Signed off for both levels: function (bench, gate-level runs, coverage, mutants), equivalence, structure, crossings, timing in both modes at SS, TT and FF, clocks, electrical rules, placement, routing, grid, power, static drop, DRC and LVS, the throughput, turnaround and pass-through goals, the die-area goal, and the project's own checks (scan shift through all eight chains, no unknown control output after reset, SLVT share, port-register skew and clock insertion, the hand-off views and their fault cases, every pin against the pin file); for `mrfc` also the fault cases of the formal proofs and the mutant proofs, and the netlist and final DEF against the released hashes.
CI runs the formal proofs of the rate arithmetic, the thirteen geometry faults of the testbench, the turnaround faults, every testbench run at the grade's period, the testbench lock, the pin and hash checks with their fault cases (the placed-DEF hash of `mrfc` among them), the grade's synthesis, placement, equivalence, floorplan and pin checks, and for Release 1.3 the spare stage with its table and chain rule and their fault cases, and ECO 2's patches, bench, metal-only stage, equivalence and early sign-off.
`tb/pending` holds the lock's own row and one more, the `tool:` row of `mrfc_eco2`'s `equiv` (Release 1.3 above); no item of the other four levels is open in the sign-off command.

Open for both levels:

- The sign-off command's `rtl` check compares the synthesized netlist with the RTL point by point and rests some points on 20,000 random cycles rather than a proof: 2,285 of 59,085 compare points for `mrfc` (the quantizers' products, in the `make signoff` and `--release` runs of Release 1.1 as in 1.0.2) and 2,297 of 59,085 for the grade in its `--release` run of Release 1.1 (2,297 to 2,299 in its other runs; the list starts at `u_axi.map_free` and `u_fifo0.count`). The project's own equivalence check (`make equiv` and `make grade-equiv`, both in CI) proves each level's placed netlist equal to its RTL at all 674 outputs, the 2,506 macro input pins and 222 register inputs from reset, with the other registers free rather than paired, and its certificate is checked; it assumes `scan_en` at 0 and does not look for glitches on clocks and resets. Those registers are therefore proved through every output and macro pin that they reach, not one by one.
- Hold at FF is +9.4 ps for `mrfc` and +9.6 ps for the grade, under the 10 ps that the route stage aims for, on scan links between gated branches.

Open for `mrfc`, none of which stands in `tb/pending`:

- One mutant survives that no simulation can reach: `u_regs.core_running_last` with the fabric reset stuck at 1 changes an output only if a frame end overtakes the run flag in the synchronizers, which takes a late-resolving synchronizer ([runs/mutants.rst](runs/mutants.rst)). Three more survivors are proved equivalent to the design by `make formal-mutants`, under the input rules that formal/README.rst lists.
- No run simulates a whole frame of two 2,047-row planes any more. Such a frame (`R` = 4,094, `T` = 65,504) runs for its first 48 rows in `test=tall` and `test=tall_plane1`, and each plane reaches row 2,046 in a whole frame whose other plane is 3 rows high, so rows remaining above 2,047 are seen only in those first rows (review item R36). The 11-bit `R` fault is still caught there.
- The carry-save adder of the rate controller is proved at a width of 4 bits only, and the multiplier against the sum of its partial products rather than the product operator (formal/README.rst).
- The flow's extraction reads the scan links up to 3 ps higher than sign-off's, which is why hold lands under its 10 ps aim ([runs/eco.rst](runs/eco.rst)).
- `scan_en` is held by case analysis in both sign-off modes, with the written reason in its constraints, and its tree is timed only by the layout's own constraints (review item R34).
- Timing, power and drop figures that involve the SRAMs rest on their typical-only views and are estimates, and the hand-off GDS holds the macros as outlines, pins and labels only, because the kit has no layout of them.
- The DRC deck runs on 122 of the die's 609 windows, as the sign-off command samples a die of this size.
- The row gap at the sample port sees a turnaround of 11 cycles or more; a rate loop up to 2 cycles longer than the release's is hidden in the pipeline and shows only through `TURN_MAX`, as the specification allows (tb/README.rst, Row gap).
- The changed testbench ran in Verilator and in the sign-off command's gate-level runs; it was not run in the four-state simulator since its change.

Open for `mrfc_eco1`:

- The grade `mrfc_1g2` does not carry ECO 1; its carry-over is a later job.
- The core copy of `AXI_ATTR` cannot be told from the start copy at the ports, because a start is refused while a frame runs and neither reset changes the start copy; its reset value 0x33 is therefore not observable, and the case that puts the start copy in its place escapes every run (`tests/cases/eco1_harmless`). The equivalence checks hold it to the RTL.
- None of the sign-off command's mutant draws lands in the ECO's logic; the seven hand-written faults of `make check-eco1-bench-faults` stand in for them.
- The tightest path through the change is the grant from `axi_awready` into `axi_awcache[2]` (+23.5 ps at SS in the flow's extraction), which taps the next state of `axi_awvalid` after the released logic.
- CI now builds the released layout through routing and the ECO stage, proves the changed netlist equivalent and runs the ECO's early sign-off on its DEF (539 s of it), so `.ci/run` took 2,518 s on a clean clone of 3004c2d beside a clean-clone `make signoff`, the CI of 9c36b07 2,209 s and a clean clone of 2eca486 1,882 s on an otherwise idle machine, against 1,443 to 1,751 s before.
- Everything open for `mrfc` above holds for the ECO level too, the four mutant survivors included.

Open for `mrfc_spare` and `mrfc_eco2`:

- `mrfc_eco2` is not signed off: the sign-off command's `equiv` leaves 100 registers of the quantizer's products undecided against the patched RTL's synthesis (`tool:` row in `tb/pending`), and its whole run gives SIGNOFF OPEN (run 37). Three attempts were made: the default run, a run at patience 4, and a synthesis of the patched RTL that keeps the port times of ECO 1's synthesis for the units that ECO 2 does not touch, which the synthesis ignored because the released settings build no unit apart. The synthesis is deterministic, so the reference cannot otherwise change under the released settings.
- No clean-clone `make signoff` of all five levels has been run, so the three-hour bound, the sign-off runs' peak memory side by side and the gate-level times of the new levels are not recorded from it. `signoff run --release` passed for `mrfc_spare` in the working tree (run 38) and cannot pass for `mrfc_eco2` while its `equiv` row is open. Alone at 8 threads, `mrfc_spare`'s sign-off took 2,160 s and `mrfc_eco2`'s 1,908 s with a peak of 25.2 GiB.
- The grade `mrfc_1g2` carries neither ECO 1, the spares nor ECO 2.
- The router moved 92 released nets beside the new spare clusters, so the spare level's nets-rerouted target was raised after its first run from 120 to 220 (review row S6).
- The `axi_awprot[2]` register sits about 40 um from its pin, on the leaf that reaches chain 5, because every `clk` flop of ECO 2 needs a chain of its own from 1 to 6 and no chain-0 flop lies on ECO 2's leaves. The flops of the reserves at the `axi_awprot[1]` and `axi_awprot[2]` pins lie more than 30 um from any ungated leaf.
- ECO 2's mapping looks at the six nearest free flops for each register and maps each gate onto a spare of the same kind only. The stage's failure on a missing spare and on a moved cell was seen in two probes, which are not kept as tests.
- The spare table recognises a reserve cluster by its second hold delay cell, so a reserve cluster that lost that cell would be counted as a grid cluster.
- The testbench sets a non-zero `PROT` only in the attribute checks of `test=errors`; the other eleven runs check `AWPROT` 0 on every burst.
- CI now also builds both new levels, proves ECO 2 and runs its early sign-off: `.ci/run` with an empty HOME passed on clean clones of 429ba26 in 3,491 s (58 minutes, beside a whole sign-off run of `mrfc_eco2` at 8 threads) and of 6f1ad3b in 3,167 s (53 minutes, beside the release run of `mrfc_spare` at 4 threads), against 1,882 s for Release 1.2 on an idle machine. ECO 2's equivalence took 16 minutes of the first, and 5 minutes alone.
- Everything open for `mrfc_eco1` holds for both levels too.

Open for `mrfc_1g2`:

- The grade's worst setup paths start at `axi_wready` (+22.2 ps at SS into the W register's clock gate, credit counter and beat buffer); the port keeps the mean clock arrival and no stage, so its margin is the smallest of the block.
- The grade's RTL is the release's, so every open item of `mrfc` above holds for it too, the four mutant survivors included.
- The grade's figures were made on one machine and its whole frame of two 2,047-row planes is not simulated, as for `mrfc`.
- The drop figures rest on the grade's macro power estimates; no M9 strap was added, since every M9 strap is a supply pin held to the release's abstract, and current density was not judged.

The hand-off views are built by `make handoff` into `build/handoff` from the routed database, and `make check-handoff-faults` shows that each view's check fails on a damaged copy.
The integration notes list each view and what it holds.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty | setup +29.9 ps (SS), hold +9.4 ps (FF) | sign-off |
| fabric clock, scan shift | 400 MHz; 100 MHz in shift | met in both modes; shift setup +381.7 ps | sign-off |
| port budgets | sample 350/400 ps, AXI 550/550, pass-through 500 in and 450 out, AHB 1.25 ns | met (sdc, slack) | sign-off |
| pass-through latency | exactly 2 cycles | 2 in every beat of every run | bench |
| rate-loop turnaround | at most 10 cycles | 8 | bench |
| row gap at the sample port | exactly 5 cycles with no packer or size-map hold | 5 at every row boundary of `test=workload` | bench |
| throughput | 4 cycles a tile inside rows | 4.000 | bench |
| outline | north-south 1.4 times east-west, 52% at RTL freeze | 205.308 x 287.550 um (59,036 um2), 51.97% at the floorplan, 56.0% routed | floorplan, sign-off goals |
| layers | signals on M1 to M7 | signals routed on M2 to M7, M8 and M9 power only | sign-off routing |
| SLVT share | at most 32% | 8.41% of 108,039 cells | `make check-vt` |
| static IR drop | at most 3% per rail at SS | VDD 2.39%, VSS 2.47% | sign-off |
| port-register skew | within 30 ps of the mean | +12.5 ps worst after the tree, +14.4 ps on the final layout (clk, SS) | `make clock-report` |
| clock insertion | under 300 ps | 296.7 ps (clk, SS, final layout) | sign-off |
| scan | 8 chains, 0 to 6 on clk, 7 on fclk | 2,531, 6 x 2,530 and 920 flops, all shift correctly | `make check-scan` |
| cells | planned 83,445 at 4 trial steps from the first synthesis (first estimate about 50,000; ceiling 100,000) | 83,658 synthesized, 108,039 placed | sign-off |
| power | | 115.8 mW at SS, 91.5 mW of it in the macros (their Liberty power and the 52 mW estimate added on top) | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of the mutant draws | 100% and 100%; 29 of 30 and 17 of 20 | sign-off |

The grade `mrfc_1g2`, from the clean-clone `make signoff` of Release 1.1, whose figures equal those of the grade's whole sign-off run ([runs/grade_signoff.rst](runs/grade_signoff.rst)):

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.2 GHz (0.8333 ns) at SS, 30 ps setup and 8 ps hold uncertainty | setup +22.2 ps (SS), hold +9.6 ps (FF) | sign-off |
| fabric clock, scan shift | 400 MHz; 100 MHz in shift | met in both modes; shift setup +137.9 ps | sign-off |
| crossings, static inputs | bounded to one core period, 833.3 ps | met (exceptions, slack) | sign-off |
| port budgets | as for `mrfc`, in ns | met; output setup +58.6 ps (`axi_awaddr[10]`) | sign-off |
| pass-through latency, turnaround, row gap, throughput | 2 cycles, at most 10, 5, 4 cycles a tile | 2, 8, 5, 4 | bench (locked testbench) |
| outline, pins | the release's, pins from `flow/pins.csv` | 205.308 x 287.550 um, 52.71% at the floorplan, 56.06% routed; 1,226 pins as in the file | floorplan check, `make grade-check-pins-final` |
| SLVT share | at most 32% | 11.64% of 112,379 cells | `make grade-check-vt` |
| static IR drop | at most 3% per rail at SS, aim about 2.7% | VDD 2.04%, VSS 2.02% | sign-off |
| port-register skew | within 30 ps of the mean | +15.5 ps after the tree, +12.5 ps on the final layout (clk, SS) | `make grade-clock-report` |
| clock insertion | at most 300 ps | 294.2 ps (clk, SS, final layout) | `make grade-clock-report` |
| cells | ceiling 100,000 (the locked plan) | 88,137 synthesized (87,077 without buffers and ties) | sign-off |
| power | | 139.3 mW at SS | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 17 of 20 | sign-off |

## Building

The project needs the installed tools of the ASAP7 flow on this machine, and the sign-off command `signoff`, which is the project's sign-off.
[tools/README.rst](tools/README.rst) lists the synthesis, layout, simulation and equivalence tools and which step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lint, the formal proofs of the rate arithmetic, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its fault checks, equivalence of the placed netlist, early sign-off, the floorplan and pin checks, the released netlist's and placed DEF's hashes, the geometry and turnaround faults, the testbench at the grade's period and its lock, the capture-mode reset simulation on the RTL, the grade's configuration and the grade's synthesis, placement, equivalence, floorplan and pin checks (`make grade-ci`), ECO 1's patches, testbench, changed layout, equivalence and early sign-off (`make eco1-ci`), the spare stage with its table and chain rule (`make spare-ci`), and ECO 2's patches, testbench, metal-only stage, equivalence and early sign-off (`make eco2-ci`), each check with its fault case |
| `make test` | the testbench's runs in Verilator |
| `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the layout flow stage by stage, each stage rerun only when the content of its inputs changes; `eco` repairs the routed design on extracted parasitics |
| `make formal`, `make formal-faults`, `make formal-mutants` | the proofs of the rate arithmetic, the runs that must fail, and the equivalence of three surviving mutants |
| `make checks`, `make clock-report`, `make check-clock-report-fault` | the project's own checks: scan shift through all chains, no unknown control output after reset, the capture-mode resets on the final netlist with their fault case, SLVT share, port-register skew and the routed clock insertion against its aim, and that aim check failing 100 ps lower |
| `make check-reset-bypass`, `make check-reset-bypass-fault` | the capture-mode reset simulation on the RTL (`test_mode` 1, `scan_en` 0, both clocks at 10 ns), in which every unit reset register follows `rst_n` or `frst_n` at the first edge, for each pin alone and both together, and is released only at the third edge with `test_mode` 0, and the same run failing on a copy of the RTL without the bypass |
| `make bus-plan`, `make handoff`, `make check-handoff-faults` | the bus plan table, and GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC in build/handoff, each with its check, and each check against a damaged copy |
| `make check-bench-faults`, `make check-bench-faults-escape` | the thirteen geometry faults of the design review, each of which must fail a testbench run, and the check failing on a fault that no run can see |
| `make bench-grade-period`, `make check-bench-grade-period-fault` | every testbench run at the 1.2 GHz grade's period on the released RTL, and a copy of the bench with the old sweep lead that must fail there |
| `make check-bench-lock`, `make check-bench-lock-faults` | the testbench files and the bench sections of both design files against `runs/bench.sha256`, the testbench of Release 1.0.2 that judges every level, and the check against a changed file, an added file and a changed bench section |
| `make check-turnaround-fault` | rate loops made longer on copies of the RTL, with `TURN_MAX` counting short, which the row gap of `test=workload` must catch, and one within the bound that every run must pass |
| `make check-grade-config`, `make grade-timing`, `make grade-signoff-timing`, `make grade-signoff-drop` | the grade's configuration read by the sign-off command; the layout in `GRADE_LAYOUT` (the build's flow folder by default) timed with the grade's constraints and tabulated by class, and the sign-off command's timing, power and drop of it under the grade's configuration |
| `make check-pins`, `make check-pins-final`, `make check-pins-faults` | the pins of the placed or final layout against `flow/pins.csv`, and the check against damaged copies |
| `make check-release-netlist`, `make check-release-placed`, `make check-release-layout`, `make check-release-faults`, `make check-release-placed-fault` | the synthesized netlist, the placed DEF and the final DEF of `mrfc` against the hashes of the release in `runs/release.sha256`, and the checks against a changed netlist, a missing layout and a grid change in the shared grid script |
| `make picture-units` | the layout picture by unit, runs/units.png |
| `make eco1-TARGET` | any target on the settings and build folders of ECO 1 (`flow/mrfc_eco1/level.mk`): `eco1-eco` changes the released final database, `eco1-equiv` proves the change, `eco1-eco-paths` times the paths through it, `eco1-picture-eco` draws runs/eco1.png, `eco1-check-floorplan-final` checks the chains and layers of its final layout |
| `make eco1-source`, `make check-eco1-patch-fault`, `make check-eco1-bench-faults` | the ECO's patches applied to copies under `build/eco1/source`, a changed released line stopping them, and seven faults of the ECO's logic that must each fail a run of the patched testbench |
| `make spare-TARGET`, `make spare-table`, `make check-spare-table-fault`, `make check-floorplan-spare-fault`, `make picture-spare` | any target on the settings and build folders of the tape-out base (`flow/mrfc_spare/level.mk`), for example `spare-gds` and `spare-handoff`; the hand-off spare table with its reserves, the table against a copy without the AW reserve and one without a reserve flop's hold cell, the chain rule against a spare flop clocked but on no chain, and runs/spare.png |
| `make eco2-TARGET`, `make eco2-source`, `make check-eco2-patch-fault`, `make check-eco2-bench-faults` | any target on the settings and build folders of ECO 2 (`flow/mrfc_eco2/level.mk`): `eco2-eco` reconnects the spares of the tape-out base's final database, `eco2-equiv` proves the change, `eco2-eco-paths` times the paths through it, `eco2-used-spares` and `eco2-picture-used-spares` write runs/eco2_spares.rst and runs/eco2.png; the patches applied after ECO 1's, a changed line stopping them, and nine faults of ECO 2's logic that must each fail a run of the patched testbench |
| `make grade-TARGET` | any target above on the grade's settings and build folders (`flow/mrfc_1g2/level.mk`), for example `make grade-gds`, `make grade-signoff-full`, `make grade-handoff` |
| `make grade-timing-place`, `make grade-timing-cts`, `make grade-gate-latency` | the grade's layout timed by class at placement and after the tree, and the clock latency behind each clock gate against the ungated registers |
| `make signoff` | every level from a clean checkout: `mrfc` and the grade side by side (`signoff-mrfc` and `signoff-grade`), the whole flow, the sign-off command at 4 threads each and the project's own checks and hand-off views, and for `mrfc` the proofs' fault cases and the released hashes; then the layouts of ECO 1, the tape-out base and ECO 2 in turn, with ECO 1's netlist and final DEF checked against their hashes before the spares are built on them, ECO 1 and ECO 2 side by side (`signoff-eco1` and `signoff-eco2`) at 4 threads each, and the tape-out base (`signoff-spare`) at 8; each sign-off run's peak memory goes to `build/signoff/NAME.memory` |

`build/` holds every result and is not committed.
`scripts/drop_map.py`, which draws `runs/grade_drop.png` and `runs/grade_grid.png` from a drop run's reports, needs matplotlib (`python3 -m pip install matplotlib`); no target of `make ci` or `make signoff` uses it.
The runs that decided something are listed in [runs/runs.rst](runs/runs.rst).
