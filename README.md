# Martingale-RFC

Martingale-RFC (`mrfc`) is the reference-frame compressor and writer of a mobile SoC's video decoder.
It takes one 4x4 block of 10-bit samples a cycle from the loop filter, transforms each 16x4 tile with a two-dimensional Haar lifting, costs it at four quantizer steps in parallel, keeps the finest step that fits the tile's byte target, and writes the packed rows and a per-row size map over AXI4.
A rate controller turns the frame's byte budget into per-tile targets at every row end.
The block also carries the decoder's 277-wire read-return bus from its north to its south edge through two register stages.
It is built flat in ASAP7 at 1.0 GHz with 14 SRAM macros, and as a speed grade, `mrfc_1g2`, at 1.2 GHz in the same outline with the same pins.
ECO 1 (`mrfc_eco1`) changes the block's routed database so that software sets the AXI write attributes of the row streams and size maps.
The tape-out base `mrfc_spare` is `mrfc_eco1` with 836 spare cells in its free sites, and ECO 2 (`mrfc_eco2`) is a change made on that base in metal alone so that software sets `AWPROT`.

![routed layout](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the bus plan in [doc/bus_plan.rst](doc/bus_plan.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

## Release 1.4: the size-map write-out

Release 1.4 writes each beat of a row's size map out as soon as its eight words are written, while the row is still being packed, the older row's buffer first.
With a system cache that never stalls, a buffer is then free before the row after next needs it, so the sample port takes a block in every cycle inside every row whatever the widths of the two planes and `RATIO` (specification, Memories, Size-map buffers, which derives the bound from the RTL).
The testbench run `test=rows`, also run at the end of `test=wide`, holds seven frames of unequal widths to exactly 4 cycles a tile with no block refused inside a row, and prints the figure that the locked goal `bench_max_tile_cycles` reads.

All five levels are built from this RTL: `mrfc` and the grade from synthesis, ECO 1 on `mrfc`, the spares on ECO 1 and ECO 2 on the tape-out base, each by its own script.
`runs/release.sha256` and `runs/release_eco1.sha256` hold the hashes of this release's `mrfc` and ECO 1 databases.
The release also adds the capture-mode reset simulation of every level (below).
The change, its cause and its runs are recorded in [runs/write_out.rst](runs/write_out.rst).

| figure | `mrfc` | `mrfc_1g2` | `mrfc_eco1` | `mrfc_spare` | `mrfc_eco2` |
|---|---|---|---|---|---|
| whole sign-off run | **SIGNOFF PASS** (run 39) | **SIGNOFF PASS** (run 44) | **SIGNOFF PASS** (run 45) | **SIGNOFF PASS** (run 42) | **SIGNOFF PASS** (run 46) |
| setup (SS), hold (FF) | +30.3 ps, +10.7 ps | +16.6 ps, +9.2 ps | +29.0 ps, +10.7 ps | +28.7 ps, +10.7 ps | +30.2 ps, +10.7 ps |
| throughput (`bench_max_tile_cycles`) | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 |
| static drop VDD, VSS | 2.36%, 2.43% | 2.04%, 2.03% | 2.36%, 2.43% | 2.36%, 2.43% | 2.36%, 2.43% |
| power (SS) | 115.8 mW | 139.1 mW | 115.8 mW | 115.8 mW | 115.8 mW |
| cells added, removed, moved, resized | | | 170, 4, 0, 0 (targets 250, 4, 0, 60) | 836, 0, 0, 0 (540 to 1,080, then 0) | 0, 0, 0, 0 (43 spares reconnected) |
| nets rerouted | | | 342 (at most 600) | 212 (at most 220) | 107 (at most 250) |
| chains 0 to 7 | 6 x 2,521, 2,520, 920 | as `mrfc` | 4 x 2,523, 3 x 2,522, 936 | as ECO 1, 110 unused spare flops outside | 2,523, 2,523, 2,523, 2,525, 2,523, 2,523, 2,524, 942 |
| worst paths through the change (flow's extraction) | | | setup +103.8 ps, hold +12.1 ps | | setup +217.3 ps, hold +13.6 ps |
| wall time, peak memory | 2,419 s at 8 threads, 21.1 GiB | 2,174 s at 14 threads, 25.3 GiB | 2,230 s at 14 threads, 28.2 GiB | 2,169 s at 10 threads, 25.6 GiB | 2,254 s at 14 threads, 29.9 GiB |

Each level's whole sign-off run went alone in the working tree with `--record` and wrote the level's record in `runs/signoff.csv`.
The project's checks pass on all five layouts: equivalence of each ECO database with its patched RTL, scan shift through all eight chains, no unknown control output after reset, the capture-mode resets and their fault case, SLVT share, the clock report and its fault case, pins, the hand-off views and their damaged copies, the placed checks with the chain rule on the ECO levels, the spare table and its fault cases, the patches' fault cases and the faults of each ECO's logic.

## Levels

### `mrfc` and the speed grade `mrfc_1g2`

The grade is the same function, ports, pins, outline, macros and bumps, with `clk` at 0.8333 ns and every crossing and asynchronous-input bound at 833.3 ps.

- The grade has its own design file (`designs/mrfc_1g2.json`, the define `MRFC_1G2`), top SDC files, synthesis constraints, flow settings, grid, build folders and sign-off configuration (`flow/mrfc_1g2/`, `signoff/mrfc_1g2.toml`), which `mrfc` never reads. `make grade-TARGET` runs any target on them. CI compares `mrfc`'s placed DEF with the released hash, and that check fails on a grid change in the shared grid script (review items G4, G11).
- The grade's RTL is the release's: no class of its own synthesis missed by more than 5% of the period at placement, so no stage of the first plan was built and the rate loop keeps its 8-cycle schedule (review items G3, G8, G10; [runs/grade_baseline.rst](runs/grade_baseline.rst)).
- The grade's tree balances its gated branches against the ungated mean (G9), and its grid adds two M8 straps of the bump's rail on every bump row, so each bump feeds three M8 straps and the abstract's supply pins carry 23 M8 straps each (G2; [runs/grade_grid.rst](runs/grade_grid.rst)).
- The floorplan check holds the grade to its own utilization figure from its scan netlist (G12).

![mrfc_1g2 by unit](runs/units_1g2.png)

### ECO 1, programmable AXI write attributes (`mrfc_eco1`)

ECO 1 adds a register `AXI_ATTR` at 0x07C that sets `AWCACHE` for the row streams (bits 3 to 0) and the size maps (bits 7 to 4), reset 0x33, copied at each accepted start and refused at start when either field holds a value that AXI4 reserves; `axi_awcache` is a register loaded with `axi_awid` (specification, ECO 1; interface description, registers).
It is a functional ECO on the routed database of `mrfc`.

- The RTL and testbench changes are patches in `eco/`, which `make eco1-source` applies to copies under `build/eco1/source` and which stop the build when they no longer apply (`make check-eco1-patch-fault`). The patched testbench checks every burst's `AWCACHE` by kind in every run, and `test=errors` runs the attribute checks after its own.
- The netlist change is a script on the final database (`flow/mrfc_eco1/netlist.tcl`): 28 registers under the names that synthesis gives them, 95 gates, a read leg beside the released read multiplexer, and the four tie cells of `axi_awcache` removed. The project's equivalence check proves the changed netlist equal to the patched RTL, and the sign-off command's `equiv` proves it equal to the patched RTL's synthesis.
- The layout change (`flow/mrfc_eco1/change.tcl`) locks every released cell, places the new cells by their nets and the `axi_awcache` registers at their pins, joins each new register to a leaf of its own clock branch and to the shortest chain (review items E1, E4), routes incrementally, repairs at SS and FF on extracted parasitics without touching a released cell, and routes the repair's nets again with antenna repair before fill (E2, E3).
- `signoff/mrfc_eco1.toml` includes the locked limits of `mrfc` under the ECO's name, and its `[frozen]` table keeps ports, pins, pin order, outline, placement and clock tree against `mrfc`'s final DEF, with the four removed tie cells and the 28 new clock sinks as its exceptions. The specification's targets for the change stand as goals (E5).

![ECO 1 cells](runs/eco1.png)

### Tape-out base and ECO 2 in metal alone (`mrfc_spare`, `mrfc_eco2`)

`mrfc_spare` is the database to tape out for the function of ECO 1, and `mrfc_eco2` is its metal-only revision (specification, spare cells and ECO 2; review rows S1 to S6).

- `mrfc_spare` (`flow/mrfc_spare/spare.tcl`): 55 spare clusters of 15 or 16 LVT cells (two scan flops, NAND2, NOR2, inverters, a buffer, hold delay cells, AO21, AOI22, XOR2 and a tie cell of each kind), 44 on a 30 um grid and 11 reserves by the register block's clock gates, its read data register and the AW pins, 836 cells or 0.77% of the block. Every start cell stays locked, every spare input is tied, and only the tie nets are routed. The hand-off spare table (`make spare-table`) lists each spare and counts every reserve against its aim, and the chain check leaves unused spare flops outside the chains ([runs/spare.png](runs/spare.png)).
- ECO 2: `AXI_ATTR` bits 10 to 8 hold `PROT`, the `AWPROT` of every burst, reset 0 and copied at each accepted start; `axi_awprot` is driven by registers on the ungated `clk` that follow the core copy, each through an inverter at its pin (interface description, registers). The patches in `eco/` apply after ECO 1's (`make eco2-source`, `make check-eco2-patch-fault`), and the patched testbench checks every burst's `AWPROT`, its stability while `axi_awvalid` is high and the field's resets, reads and mid-frame writes; nine faults of ECO 2's logic each fail a run (`make check-eco2-bench-faults`).
- ECO 2's layout (`flow/mrfc_eco2/change.tcl`) reconnects spares only: flops on leaves of their own clock branches, gates, repeaters and, where a scan link needs one, hold delay cells. No cell is added, removed, moved or resized and the fill stays. Only wires on M2 to M7 and their vias change; M8, M9, V7 and V8 and every cell and fill cell are held ([runs/eco2_spares.rst](runs/eco2_spares.rst)).

![ECO 2 spares](runs/eco2.png)

Releases 1.0 to 1.3 and their runs, on the layouts of those releases, are recorded in [runs/release.rst](runs/release.rst), [runs/eco1.rst](runs/eco1.rst), [runs/spare.rst](runs/spare.rst) and [runs/eco2.rst](runs/eco2.rst); every run is listed in [runs/runs.rst](runs/runs.rst).

## Status

Every figure in this README comes from the whole sign-off runs of Release 1.4 in the working tree (runs 39 to 46 in [runs/runs.rst](runs/runs.rst)) and the project's checks on the same layouts, unless its row names another run.
The layouts are those that `make` builds from commit de8b142: `mrfc` from af703ea's RTL, the grade with its own tree stage (edc6fac), ECO 1 and the spares with the scripts of 78a0fed, and ECO 2 with its spare buffer on the AXI reset (de8b142).
No clean-clone `make signoff` and no `signoff run --release` of Release 1.4 was run; `.ci/run` with an empty HOME passed on clean clones of a532f77 (2,969 s) and e3585a2 (3,137 s), both beside sign-off runs; the commits after e3585a2 change records, documents and this README only.

All five levels give **SIGNOFF PASS** in their whole runs: `mrfc` (run 39, 28 passed), `mrfc_1g2` (run 44, 28 passed), `mrfc_eco1` (run 45, 29 passed), `mrfc_spare` (run 42, 29 passed) and `mrfc_eco2` (run 46, 29 passed), each with its record written and the throughput goal at 4.000.
`tb/pending` holds only the lock's own line, so no item is open in the sign-off command for any level.

Signed off for every level that gives SIGNOFF PASS: function (bench, gate-level runs, coverage, mutants), equivalence, structure, crossings, timing in both modes at SS, TT and FF, clocks, electrical rules, placement, routing, grid, power, static drop, DRC and LVS, the throughput, turnaround and pass-through goals, the die-area goal, and the project's own checks (scan shift through all eight chains, no unknown control output after reset, the capture-mode resets with their fault case, SLVT share, port-register skew and clock insertion, the hand-off views and their fault cases, every pin against the pin file); for `mrfc` also the formal proofs' fault cases and the mutant proofs, and the netlist and DEFs against the released hashes.
CI runs the formal proofs of the rate arithmetic, the thirteen geometry faults of the testbench, the turnaround faults, every testbench run at the grade's period, the testbench lock, the capture-mode reset simulation on the RTL with its fault case, the pin and hash checks with their fault cases (the placed-DEF hash of `mrfc` among them), the grade's synthesis, placement, equivalence, floorplan and pin checks, ECO 1's patches, bench, changed layout, equivalence and early sign-off, the spare stage with its table and chain rule and their fault cases, and ECO 2's patches, bench, metal-only stage, equivalence and early sign-off.

Open for every level:

- No clean-clone `make signoff` of all five levels has been run, and none of Release 1.4, so the three-hour bound, the peak memory of two sign-off runs side by side and the gate-level times of the new levels are not recorded from one; `runs/run_times.rst` still holds the tables of Release 1.2. The whole runs of Release 1.4 ran one at a time, and `signoff run --release` was not run for any level of this release.
- The sign-off command's `rtl` check rests some compare points on 20,000 random cycles rather than a proof (the quantizers' products among them). The project's own equivalence check (`make equiv`, `make grade-equiv`, `make eco1-equiv`, `make eco2-equiv`) proves each level's netlist equal to its RTL at every output, macro pin and some register inputs from reset, with the other registers free rather than paired, assuming `scan_en` at 0 and not looking for glitches on clocks and resets.
- A new mutant of the write-out survives in the control draw (`map_active` inverted for `u_axi.beat_last_word`); by reasoning it changes no output, but no proof was run ([runs/mutants.rst](runs/mutants.rst)). One older survivor, `u_regs.core_running_last` with the fabric reset stuck at 1, needs a late-resolving synchronizer to show, and three more are proved equivalent by `make formal-mutants`.
- The rows of unequal widths are run at seven geometries. That a buffer is free before the row after next for every legal pair of widths and `RATIO` rests on the specification's derivation from the RTL (free at most 63 cycles after the row's last entry, needed 68 cycles after it at the earliest, a margin of 4 cycles at the chooser); no check holds that bound and no run of the project has measured its latest case, a row of 16k + 1 tiles whose last two map beats each wait behind a row-stream burst.
- No run simulates a whole frame of two 2,047-row planes. Such a frame runs for its first 48 rows in `test=tall` and `test=tall_plane1`, and each plane reaches row 2,046 in a whole frame whose other plane is 3 rows high (review item R36).
- The carry-save adder of the rate controller is proved at a width of 4 bits only, and the multiplier against the sum of its partial products (formal/README.rst).
- `scan_en` is held by case analysis in both sign-off modes, with the written reason in its constraints, and its tree is timed only by the layout's own constraints (review item R34). The capture-mode reset simulation runs outside the sign-off bench, so the bypass line stays excluded from sign-off coverage with that run named as its reason.
- Timing, power and drop figures that involve the SRAMs rest on their typical-only views and are estimates, and the hand-off GDS holds the macros as outlines, pins and labels only, because the kit has no layout of them.
- The DRC deck runs on 122 of the die's 609 windows, as the sign-off command samples a die of this size.
- The row gap at the sample port sees a turnaround of 11 cycles or more; a rate loop up to 2 cycles longer than the release's is hidden in the pipeline and shows only through `TURN_MAX`, as the specification allows (tb/README.rst, Row gap).
- The changed testbench ran in Verilator and in the sign-off command's gate-level runs; it was not run in the four-state simulator since its change.
- The cells limit of the locked plan is 100,000, against the requirements' estimate of about 50,000 (specification, Cells and die).

Open for the ECO levels and the grade:

- The grade `mrfc_1g2` carries neither ECO 1, the spares nor ECO 2, and its RTL is the release's, so every item above holds for it.
- Hold at FF is +9.2 ps for the grade (run 44), under the 10 ps that the route stage aims for, on the scan link from `u_quant.g_entry[10]` into `u_quant.g_entry[8]`; the other levels read +10.7 ps.
- The grade's tree stage puts back a port buffer that the shared tree stage's repair removed; the shared stage itself still may remove one, so another level could meet the same electrical failure after a change.
- The core copy of `AXI_ATTR` cannot be told from the start copy at the ports, so its swap escapes every run (`tests/cases/eco1_harmless`); the equivalence checks hold it to the RTL. None of the sign-off command's mutant draws lands in the ECO logic; the seven faults of `make check-eco1-bench-faults` and the nine of `make check-eco2-bench-faults` stand in for them.
- ECO 2's mapping looks at the six nearest free flops for each register and maps each gate onto a spare of the same kind only. The stage's failure on a missing spare and on a moved cell was seen in two probes of Release 1.3, which are not kept as tests.
- The spare table recognises a reserve cluster by its second hold delay cell. On this layout two grid clusters also stand within 15 um of the AW pins, so the table's fault case removes every cluster there, grid ones included, and no longer tests the AW reserves alone.
- The testbench sets a non-zero `PROT` only in the attribute checks of `test=errors`.
- The router moved released nets beside the new spare clusters, so the spare level's nets-rerouted target was raised in Release 1.3 from 120 to 220 (review row S6).
- The configurations of the ECO levels name cells that each layout decides: ECO 1's `frozen` exceptions name the four tie cells that synthesis gave `axi_awcache`, and ECO 2's name the twelve used spare flops and, in a crossing, the three that hold the start copy of `PROT`. A new base needs them brought to the new names by hand.
- ECO 2 takes two `axi_awprot` registers from grid cluster 41 and one from grid cluster 34, the nearest free flops that meet its leaf and chain rules, so the reserve clusters at the AW pins stay unused.

The hand-off views are built by `make handoff` into `build/handoff` from the routed database, and `make check-handoff-faults` shows that each view's check fails on a damaged copy.
The integration notes list each view and what it holds.

## Targets and results

`mrfc`, from its whole sign-off run (run 39) and the project's checks on the same layout:

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 30 ps setup and 8 ps hold uncertainty | setup +30.3 ps (SS), hold +10.7 ps (FF) | sign-off |
| fabric clock, scan shift | 400 MHz; 100 MHz in shift | met in both modes; shift setup +282.5 ps | sign-off |
| port budgets | sample 350/400 ps, AXI 550/550, pass-through 500 in and 450 out, AHB 1.25 ns | met (sdc, slack) | sign-off |
| pass-through latency | exactly 2 cycles | 2 in every beat of every run | bench |
| rate-loop turnaround | at most 10 cycles | 8 | bench |
| row gap at the sample port | exactly 5 cycles with no packer or size-map hold | 5 at every row boundary of `test=workload` | bench |
| throughput | 4 cycles a tile inside rows, with any legal widths and `RATIO` when the system cache does not stall | 4.000 in `test=workload` and in each of the seven frames of `test=rows` (`bench_max_tile_cycles` 4.000) | bench |
| outline | north-south 1.4 times east-west, 52% at RTL freeze | 205.308 x 287.550 um (59,036 um2), 55.8% routed with taps | sign-off |
| layers | signals on M1 to M7 | signals routed on M2 to M7, M8 and M9 power only | sign-off routing |
| SLVT share | at most 32% | 7.66% of 108,568 cells | `make check-vt` |
| static IR drop | at most 3% per rail at SS | VDD 2.36%, VSS 2.43% | sign-off |
| port-register skew | within 30 ps of the mean | +11.7 ps worst after the tree, -9.7 ps on the final layout (clk, SS) | `make clock-report` |
| clock insertion | under 300 ps | 295.6 ps (sign-off), 292.3 ps in the project's clock report (clk, SS, final layout) | sign-off, `make clock-report` |
| scan | 8 chains, 0 to 6 on clk, 7 on fclk | 6 x 2,521, 2,520 and 920 flops, all shift correctly | `make check-scan` |
| cells | planned 83,445 at 4 trial steps from the first synthesis (first estimate about 50,000; ceiling 100,000) | 83,724 synthesized, 108,568 placed | sign-off |
| power | | 115.8 mW at SS, 91.5 mW of it in the macros (their Liberty power and the 52 mW estimate added on top) | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of the mutant draws | 100% and 100%; 29 of 30 and 16 of 20 | sign-off |

The grade `mrfc_1g2`, from its whole sign-off run (run 44) and the project's checks on the same layout:

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.2 GHz (0.8333 ns) at SS, 30 ps setup and 8 ps hold uncertainty | setup +16.6 ps (SS), hold +9.2 ps (FF) | sign-off |
| fabric clock, scan shift | 400 MHz; 100 MHz in shift | met in both modes; shift setup +153.6 ps | sign-off |
| crossings, static inputs | bounded to one core period, 833.3 ps | met (exceptions, slack) | sign-off |
| port budgets | as for `mrfc`, in ns | met, every input through a port buffer | sign-off |
| pass-through latency, turnaround, row gap, throughput | 2 cycles, at most 10, 5, 4 cycles a tile | 2, 8, 5, 4.000 (`test=rows` included) | bench |
| outline, pins | the release's, pins from `flow/pins.csv` | 205.308 x 287.550 um, 56.7% routed with taps; 1,226 pins as in the file | sign-off, `make grade-check-pins-final` |
| SLVT share | at most 32% | 13.24% of 113,578 cells | `make grade-check-vt` |
| static IR drop | at most 3% per rail at SS, aim about 2.7% | VDD 2.04%, VSS 2.03% | sign-off |
| port-register skew | within 30 ps of the mean | +17.6 ps after the tree, +19.2 ps on the final layout (clk, SS) | `make grade-clock-report` |
| clock insertion | at most 300 ps | 290.2 ps (sign-off), 288.2 ps in the project's clock report (clk, SS, final layout) | sign-off, `make grade-clock-report` |
| cells | ceiling 100,000 (the locked plan) | 90,315 synthesized (88,652 without buffers and ties) | sign-off |
| power | | 139.1 mW at SS | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% | 100% and 100%; 29 of 30 and 16 of 20 | sign-off |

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
| `make bench-grade-period`, `make check-bench-grade-period-fault` | every testbench run at the 1.2 GHz grade's period on the RTL, and a copy of the bench with the old sweep lead that must fail there |
| `make check-bench-lock`, `make check-bench-lock-faults` | the testbench files and the bench sections of both design files against `runs/bench.sha256`, the locked testbench that judges every level, and the check against a changed file, an added file and a changed bench section |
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
