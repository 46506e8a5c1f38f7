Release runs
============

Each release run starts from a clone of the commit into an empty folder, with an empty build folder, and runs ``make signoff`` on 8 threads: the flow from synthesis to GDS, the whole sign-off run, the project's own checks, the hand-off views with their fault cases and the formal proofs with theirs.
Every time below was taken on one machine with 15 cores and 48 GiB and holds for that machine alone.

Release 1.2, commit 5a1aaf1
---------------------------

Release 1.2 adds ECO 1 as the level ``mrfc_eco1`` beside ``mrfc`` and ``mrfc_1g2``, which are unchanged.
``make signoff`` now builds and signs off ``mrfc`` and the grade side by side as before and then ECO 1 on ``mrfc``'s final database.

The first clean-clone ``make signoff``, of 3004c2d from 11:33 UTC, failed after 70 minutes in the grade's hand-off views: the grade's SDC view carried a 1 ns clock and its check stopped the grade's make (``MISS: clock clk has a period of 1000.000000, not 833.3``).
The hand-off rules had taken the name of the constraints from a variable that ``make signoff`` exported from ``mrfc``'s make into the grade's, where a conditional assignment kept it; commit e1500e8 sets it per level.
``mrfc`` had given SIGNOFF PASS in that run, and the ECO's part had not started.

``make signoff`` of e1500e8 started at 12:43 UTC on 2026-12-25 in a new clone.
``mrfc`` and the grade ran side by side until 13:54 UTC and both gave SIGNOFF PASS with every project check passing::

   SIGNOFF PASS mrfc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   mrfc_1g2:  SCAN PASS, XPROP PASS, slvt 13078 of 112379 standard cells (11.64%), clk insertion 294.2 ps within the aim of 300 ps,
              every port register within 30 ps of its clock's mean, the insertion check failing at an aim of 200 ps,
              1226 pins as in flow/pins.csv, every hand-off view checked and each check failing on its damaged copy
   mrfc:      SCAN PASS, XPROP PASS, slvt 9081 of 108039 standard cells (8.41%), clk insertion 292.7 ps within the aim of 300 ps,
              the same port, pin and hand-off checks, the formal proofs' and mutant proofs' fault cases, synth/mrfc.v: OK, final/mrfc.def: OK

Both records passed (19 of 19 items), and every figure of both levels equals Release 1.1's.
The ECO's part followed and failed after 41 minutes with ``SIGNOFF FAIL mrfc_eco1 (not signed off): 26 passed; failed: gatesim, size, equiv, record``: its flow starts from ``mrfc``'s database and had never built the patched RTL's synthesis, which the sign-off command reads (``files.synth: there is no file build/flow_eco1/synth/mrfc.v``).
Commit 5a1aaf1 makes the whole sign-off run of any level build its synthesis first, and changes nothing that ``mrfc`` or the grade read.
In the same clone, updated to 5a1aaf1, ``make -j 2 THREADS=6 signoff-eco1`` then ran the ECO's part again from 14:37 UTC: it exited 0 at 15:18 UTC (41 minutes) with ``SIGNOFF PASS mrfc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
Its record passed (19 of 19 items), ``frozen`` and the ECO's goals passed, and every project check of the ECO passed: equivalence of the changed netlist with the patched RTL (EQUIVALENT), SCAN PASS, XPROP PASS, SLVT 8.39%, clk insertion 292.7 ps within its aim, every port register within 30 ps, 1226 pins as in the pin file, chains 2,531, 6 x 2,532 and 936, the M8 wire fault caught, every hand-off view checked and failing on its damaged copy, the patch fault (``1 out of 4 hunks FAILED``) and the seven faults of the ECO's logic caught (``12 runs, 7 faults, 87 s, pass``). The longest gate-level run of the ECO was ``test=tall`` at 85.0 s, 7% of the time-out.

A second clean-clone ``make signoff``, of 9c36b07, ran all three levels in one run.
9c36b07 differs from 5a1aaf1 only in ``README.md`` and the run records, so it builds the same content.
It started at 16:02 UTC in a new clone and exited 0 after 6,155 s (102.6 minutes).
``mrfc`` and the grade ran side by side, each sign-off run at 4 threads, and ``mrfc_eco1`` followed at 8 threads::

   SIGNOFF PASS mrfc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrfc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   mrfc_eco1 figures: ... synth_cells=83902 cell_area_um2=16232 wire_length_um=9.9216e+05 power_mw=115.85 period_ns=1
                      setup_slack_ns=0.029868 hold_slack_ns=0.009429 ... max_delays_ns=1

All three records passed (19 of 19 items each), and ``mrfc_eco1``'s ``frozen`` (7 of 7) and goals (11 of 11) passed.
Every project check passed on all three levels, with the same figures as the first runs of this release: ``synth/mrfc.v: OK`` and ``final/mrfc.def: OK`` for ``mrfc``, SCAN PASS and XPROP PASS on each level, and SLVT 8.41%, 11.64% and 8.39%.
On the ECO level the project's equivalence check gave EQUIVALENT, and the chains held 2,531, 6 x 2,532 and 936 flops with 0 wrong bits.
The ECO's worst port register was ``axi_awcache[1]`` at +18.0 ps in the project's clock report, and the patch fault was caught (``1 out of 4 hunks FAILED``).
The seven faults of the ECO's logic were also caught (``12 runs, 7 faults, 65 s, pass``).
The ECO's final DEF has the same sha256 (468e1444...) as in the first clone, and the gate-level run times in ``runs/run_times.rst`` come from this run.

Release bars
~~~~~~~~~~~~

The release bars followed in the clone of 9c36b07, ``mrfc`` and the grade side by side at 4 threads each from 17:55 UTC, and the ECO level alone at 8 threads from 18:52 UTC::

   signoff run signoff/mrfc.toml --release -j 4
   signoff run signoff/mrfc_1g2.toml --release -j 4
   signoff run signoff/mrfc_eco1.toml --release -j 8

All three gave SIGNOFF PASS as a release with nothing pending and their records passing (19 of 19 items each), ``mrfc`` in 2,962 s, ``mrfc_1g2`` in 2,922 s and ``mrfc_eco1`` in 1,906 s::

   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrfc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 350 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS mrfc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's figures line equals that of the level's ``make signoff`` run above.
The longest gate-level runs were ``test=tall_plane1`` at 72.1 s (``mrfc``) and 71.7 s (grade), and ``test=tall`` at 66.8 s (ECO), each 6% of the 1,200 s time-out (``scripts/run_times.py`` on each run's report).

Two earlier release-bar runs of this release gave no verdict.
``signoff run --release`` of the ECO level, started in the first clone (updated to 5a1aaf1) at 14:37 UTC beside the ECO's ``make`` run at 6 threads each, was killed when the machine ran out of memory (exit 137) after its first six checks had passed.
A grade run at 12:44 UTC beside the make-signoff runs was killed the same way (exit 137), and an ``mrfc`` run beside it was stopped to keep the clean-clone run alive.
On this machine (48 GiB) two sign-off runs side by side fit, and the runs above kept to that.

``.ci/run`` with an empty HOME then passed on a clean clone of 2eca486 (these records) in 1,882 s from 19:35 UTC, with nothing else running.

Release 1.1, commit 1f89f93
---------------------------

Release 1.1 adds the 1.2 GHz speed grade ``mrfc_1g2`` beside ``mrfc``, which is unchanged.
``make signoff`` now builds and signs off both levels side by side (``signoff-mrfc`` and ``signoff-grade`` under ``make -j 2``), each sign-off run at 4 threads and each flow at 8.

``make signoff`` of 1f89f93 started at 04:30 UTC on 2026-12-25, took 3,978 s (66.3 minutes) and exited 0.
The grade's flow took about 290 s (synthesis 13 s, clock tree 62 s, routing 46 s, ECO 44 s, GDS 81 s) and that of ``mrfc`` about 240 s, side by side.
In its first 12 minutes the machine also ran six single-thread timing sessions of the grade's baseline.
The sign-off verdicts::

   SIGNOFF PASS mrfc_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=88137 cell_area_um2=16540 wire_length_um=1.0283e+06 power_mw=139.31 period_ns=0.8333
            setup_slack_ns=0.022189 hold_slack_ns=0.009551 ... max_delays_ns=0.8333
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=83658 cell_area_um2=16212 wire_length_um=9.8826e+05 power_mw=115.84 period_ns=1
            setup_slack_ns=0.029948 hold_slack_ns=0.00943 ... max_delays_ns=1

Both records passed (19 of 19 items), so every main figure of each level lies within 2% of ``runs/signoff.csv``, and those of ``mrfc`` equal Release 1.0.2's.
The project's own checks in the same run::

   mrfc_1g2: SCAN PASS, XPROP PASS, slvt 13078 of 112379 standard cells (11.64%), clk insertion 294.2 ps within the aim of 300 ps,
             every port register within 30 ps of its clock's mean at SS and FF, the insertion check failing at an aim of 200 ps,
             1226 pins as in flow/pins.csv, every hand-off view checked and each check failing on its damaged copy
   mrfc:     SCAN PASS, XPROP PASS, slvt 9081 of 108039 standard cells (8.41%), clk insertion 292.7 ps within the aim of 300 ps,
             the same port, pin and hand-off checks, the formal proofs' and mutant proofs' fault cases, synth/mrfc.v: OK, final/mrfc.def: OK

The longest gate-level run of ``mrfc`` was ``test=tall_plane1`` on the final netlist at 87.8 s, 7% of the 1,200 s time-out (``scripts/run_times.py`` on the run's report).
The grade's report of this run was emptied by its release run before it was copied, so its gate-level times come from the release run below.

The release bars followed in the same clone, both levels side by side at 4 threads each, from 05:38 UTC::

   signoff run signoff/mrfc.toml --release -j 4
   signoff run signoff/mrfc_1g2.toml --release -j 4

Both gave SIGNOFF PASS as a release (29 passed, 5 not applicable), with nothing pending: ``mrfc`` in 3,144 s and ``mrfc_1g2`` in 3,118 s.
Their records passed (19 of 19 items each).
The longest gate-level run was ``test=tall_plane1`` at 82.2 s for ``mrfc`` and ``test=tall`` at 79.5 s for the grade, each 7% of the 1,200 s time-out (``scripts/run_times.py`` on each run's report).
From 05:40 to 06:08 UTC the machine also ran ``.ci/run`` on a clean clone of 84a245c, which passed in 1,646 s with an empty HOME; ``.ci/run`` of e5312e0 had passed in 1,751 s before these runs.

Release 1.0.2, commit 4751404
-----------------------------

Release 1.0.2 changes the testbench only (review items G6 and G7): the ``frst_n`` release sweep of ``test=resets`` waits a time that stays positive at any ``clk`` period from 0.8 to 1.0 ns, both clocks run on whole picoseconds, ``test=workload`` checks the row gap at the sample port, and one task starts and feeds a frame.
The RTL, constraints and layout are those of Release 1.0.1, and ``runs/signoff.csv`` gains the figure ``bench_row_gap_cycles``.

A first clean-clone ``make signoff``, of a958569, was stopped about ten minutes in, during its sign-off run, because ``signoff run signoff/mrfc.toml --only bench,record`` on the same tree failed the record::

   FAIL  record       3 of 4 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_row_gap_cycles

The bench group was then run with ``--record``, which added ``bench_row_gap_cycles`` = 5 and left every other figure as it was (commit 7c0ffdb), and the release runs below started again from a new clone.

``make signoff`` took 3,098 s (51.6 minutes) and exited 0.
The flow took 255 s of it (synthesis 12 s, clock tree 50 s, routing 30 s, ECO 40 s, GDS 79 s).
``.ci/run`` shared the machine from the 33rd minute, after the gate-level runs had ended.
The sign-off's verdict::

   PASS  bench        16 of 16 items passed, 78 s
   PASS  slack        42 of 42 items passed, 1004 s
   PASS  gatesim      24 of 24 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1457 s
   PASS  drc          3 of 3 items passed, 1523 s
   PASS  routing      6 of 6 items passed, 2379 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_turnaround_cycles=8 bench_tile_cycles=4 bench_row_gap_cycles=5 bench_passthrough_cycles=2 ...
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run::

   SCAN PASS
   XPROP PASS
   slvt: 9081 of 108039 standard cells (8.41%), limit 32%, 0 fill, tap and decap cells left out
   clock report: every port register lies within 30.0 ps of its clock's mean at SS and FF
   every view check failed on its damaged copy
   check_pins: the 1226 pins of build/flow/final/mrfc.def are as in flow/pins.csv
   synth/mrfc.v: OK
   final/mrfc.def: OK

The synthesized netlist (9cc8af07...) and the final DEF (e726eaca...) have the hashes of Release 1.0.1, so the layout is the same, and every figure of the sign-off report equals that of 1.0.1:

================================ =================== ===================
figure                           Release 1.0.1       Release 1.0.2
================================ =================== ===================
setup at SS                      +29.9 ps            +29.9 ps
hold at FF                       +9.4 ps             +9.4 ps
static drop, VDD and VSS         2.39%, 2.47%        2.39%, 2.47%
power at SS                      115.8 mW            115.8 mW
synthesized cells                83,658              83,658
placed cells                     108,039             108,039
testbench runs                   12                  12
turnaround, tile, pass-through   8, 4.000, 2         8, 4.000, 2
row gap at the sample port       not measured        5
coverage, lines and branches     100%, 100%          100%, 100% (1,443 lines, 622 branches)
mutants, general and control     29 of 30, 17 of 20  29 of 30, 17 of 20
surviving mutants                3, 90, 99, 104      3, 90, 99, 104
longest gate-level run           82.4 s              90.8 s (``test=tall``, final netlist)
================================ =================== ===================

Every gate-level run passed from the three random starts and from all ones, on the synthesized and the final netlist (runs/run_times.rst gives every run's time).

Release bars of 1.0.2
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mrfc.toml --release`` then ran in the same clone and took 2,440 s (40.7 minutes)::

   PASS  gatesim      24 of 24 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1588 s
   PASS  routing      6 of 6 items passed, 2419 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, with nothing pending, and names the final DEF e726eaca... and the synthesized netlist 9cc8af07... among its inputs.
Its longest gate-level run was ``test=tall_plane1`` on the final netlist at 90.7 s.
``.ci/run`` passed on a clean clone of 4751404 with an empty HOME in 1,317 s, while ``make signoff`` shared the machine.

Release 1.0.1, commit 6b41148
-----------------------------

Release 1.0 passed its clean-clone ``make signoff`` on the machine of its run, but on a second machine of the same kind the gate-level run of ``test=tall`` on the final netlist took 1,173.8 s a start, two starts found no verdict within the 20-minute time-out, and the sign-off failed in gatesim.
The run held two whole frames of two 16 x 2047 planes.
Commit 2145669 splits it into ``test=tall`` and ``test=tall_plane1``, which check the first 48 rows of such a frame and then one whole frame in which one plane reaches row 2,046 (review item R36).
Commit 6b41148 fixes every pin from ``flow/pins.csv`` (review item R37), and commit 0f8cca7 adds the check of the released hashes.

``make signoff`` took 3,309 s (55.2 minutes) and exited 0.
The flow took 270 s of it (clock tree 52 s, routing 31 s, ECO 37 s, GDS 93 s) and the sign-off run about 2,540 s.
``.ci/run`` shared the machine from the 35th minute, after the gate-level runs had ended, so the later groups and the project's checks ran slower than alone.
The sign-off's verdict::

   PASS  mutants      2 of 2 items passed, 731 s
   PASS  slack        42 of 42 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  ir           2 of 2 items passed, 1562 s
   PASS  clocks       16 of 16 items passed, 2063 s
   PASS  routing      6 of 6 items passed, 2534 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run::

   SCAN PASS
   XPROP PASS
   slvt: 9081 of 108039 standard cells (8.41%), limit 32%, 0 fill, tap and decap cells left out
   clock report: every port register lies within 30.0 ps of its clock's mean at SS and FF
   every view check failed on its damaged copy
   check_pins: the 1226 pins of build/flow/final/mrfc.def are as in flow/pins.csv
   synth/mrfc.v: OK
   final/mrfc.def: OK

The longest gate-level run was ``test=tall_plane1`` on the final netlist at 82.4 s, 7% of the time-out, against 310.8 s for ``test=tall`` in the run of Release 1.0 (runs/run_times.rst gives every run).

The synthesized netlist has the sha256 of Release 1.0 (9cc8af07...).
The final DEF (e726eaca...) differs from that of Release 1.0 in 668 lines, all in its PINS section: each pin that the pin placer had put within a range now reads ``FIXED`` instead of ``PLACED``, at the same position.
Nothing moved, and every figure of the sign-off report is that of Release 1.0:

================================ ===================
figure                           Release 1.0.1
================================ ===================
setup at SS                      +29.9 ps
hold at FF                       +9.4 ps
static drop, VDD and VSS         2.39%, 2.47% (*)
power at SS                      115.8 mW
synthesized cells                83,658
placed cells                     108,039
cell area                        16,212 um2
mutants, general and control     29 of 30, 17 of 20
coverage, lines and branches     100%, 100%
testbench runs                   12
================================ ===================

(*) The worst rail, 2.47%, is from the report of ``make signoff``; the drop of each rail is from the report of the release bars below, on the same final DEF.

The release hash check fails, as it must, on a netlist with one changed character and on a missing layout (``make check-release-faults``)::

   synth/mrfc.v: FAILED
   MISS: build/flow/release_faults/synth/mrfc.v differs from the release
   MISS: build/flow/release_faults/final/mrfc.def differs from the release

Release bars of 1.0.1
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mrfc.toml --release`` then ran in the same clone and took 2,404 s (40.1 minutes)::

   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  drc          3 of 3 items passed, 929 s
   PASS  routing      6 of 6 items passed, 2385 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, with nothing pending, and names the final DEF e726eaca... and the synthesized netlist 9cc8af07... among its inputs.
Its longest gate-level run was ``test=tall`` on the final netlist at 95.6 s.
``.ci/run`` passed on a clean clone of 6b41148 with an empty HOME in 1,437 s, while ``make signoff`` and then this run shared the machine.

Release 1.0, commit 163e798
---------------------------

First run, commit c694e0e
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` took 2,791 s (46.5 minutes) and stopped in the sign-off run, whose verdict was SIGNOFF FAIL on the record alone::

   FAIL  record       17 of 18 items passed, 0 s
         fail excepted_endpoints: 5152, recorded as 5148 (within 0.02)
   SIGNOFF FAIL mrfc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record of runs/signoff.csv came from the layout of a30325e, and the register-block correction of commit e96f5cd adds four flops to the endpoints that the exceptions cover.
The record holds that count exactly, so the slack, exceptions, sdc and constrained groups were run again on the same layout with ``--record`` (24 minutes), and the renewed record was committed in 48db217.
Every other check of the run passed, and the flow took 304 s of the 2,791 (synthesis 13 s, clock tree 72 s, routing 40 s, ECO 39 s, GDS 94 s).

Release run, commit 163e798
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` took 2,774 s (46.2 minutes) and exited 0.
The flow took 217 s of it (clock tree 44 s, routing 24 s, ECO 32 s, GDS 71 s), the sign-off run 2,197 s, and the project's own checks, hand-off views, fault cases and mutant proofs the rest.
The final DEF has the same sha256 (58f86139...) as the layout of c694e0e.

::

   PASS  slack        42 of 42 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1482 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  clocks       16 of 16 items passed, 1916 s
   PASS  constrained  19 of 19 items passed, 1917 s
   PASS  routing      6 of 6 items passed, 2197 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run::

   SCAN PASS
   XPROP PASS
   slvt: 9081 of 108039 standard cells (8.41%), limit 32%, 0 fill, tap and decap cells left out
   clock report: every port register lies within 30.0 ps of its clock's mean at SS and FF
   every view check failed on its damaged copy
   rate_divide wrong: FAIL
   pack_open_load_model: Networks are equivalent.  Time =   122.05 sec

================================ =================== ===================
figure                           a30325e             release
================================ =================== ===================
setup at SS                      +43.7 ps            +29.9 ps
hold at FF                       +6.0 ps             +9.4 ps
static drop, VDD and VSS         2.36%, 2.44%        2.39%, 2.47%
power at SS                      115.8 mW            115.8 mW
synthesized cells                83,750              83,658
placed cells                     108,655             108,039
cell area                        16,197 um2          16,212 um2
mutants, general and control     26 of 30, 17 of 20  29 of 30, 17 of 20
coverage, lines and branches     100%, 100%          100%, 100%
testbench runs                   10                  12
================================ =================== ===================

The setup slack fell because synthesis and placement of the corrected register block came out differently; the worst paths are still the quantizer's partial products (runs/worst_paths.rst).
The hold slack rose with the ECO stage (runs/eco.rst).

Release bars
~~~~~~~~~~~~

``signoff run signoff/mrfc.toml --release`` then ran in the same clone and took 1,958 s (32.6 minutes)::

   PASS  drc          3 of 3 items passed, 813 s
   PASS  routing      6 of 6 items passed, 1943 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mrfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, with nothing pending.
The DRC deck ran on 122 of the die's 609 windows here too.
.ci/run also passed on a clean clone of 163e798 with an empty HOME, in 1,319 s while the release run shared the machine.
