Design review
=============

Each row is a fault shown by working a concrete case through the plan or the specification, with the fix now specified or the reason for none.
The last column names the testbench run or the sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Packer at 5 words in 6 cycles, W accepting 2 beats in 3, FIFO at 40 words. With one write a cycle and the read first, a stalled read puts the write back on the macro being read, and the two-word skid overflows at cycle 9, far below high water.
     - high
     - Four-word skid that writes up to two words a cycle into macros the read does not use. The fill count covers only words written without a gap.
     - packer
   * - R2
     - 120-tile rows at 20 bytes a tile, AXI stalled for 1,200 cycles from a row start. Both map buffers fill while the FIFO holds 150 words, and the third row writes its sizes over the first row's unsent map.
     - high
     - A row's first tile waits until its size-map buffer has been written out (third hold source).
     - stalls
   * - R3
     - A 16-beat map burst needs eight reads of the 32-bit macro per beat and holds W for 128 cycles, while after a row end at the highest rate the FIFO absorbs only about 64 cycles.
     - high
     - Each map beat is assembled from its eight reads before its burst is issued.
     - stalls (``axi_wvalid`` never low inside a burst)
   * - R4
     - 120 x 270 tiles at 10 bytes a tile, flat top half, textured bottom half whose coarsest cost is 14 bytes. The frame ends 10% over budget, or wraps if bytes remaining are unsigned.
     - high
     - Floor code (DC term only, 2 bytes). A target is the floor plus a weighted share of the spare bytes, and the specification gives the minimum budget.
     - budget
   * - R5
     - Read-return beats in cycles 0 to 3, ``rst_n`` falls in cycle 1. The station valids clear and beats 1 to 3, with last, are lost, since the bus has no ready.
     - high
     - The pass-through has no reset. Its valid is a two-stage copy of ``mc_in_valid``.
     - core_reset
   * - R6
     - ``rst_n`` falls at beat 5 of 16 with 8 bursts outstanding. The interconnect still expects 11 beats and returns 8 responses to a master that expects none.
     - medium
     - ``rst_n`` is asserted only together with the system-cache port's reset (integration rule).
     - core_reset, slave model reset alongside
   * - R7
     - A write at the first ``fclk`` edge after ``frst_n`` rises, while the synchronized reset still holds the address-phase flops. It completes OKAY and is dropped.
     - medium
     - Wait states until the synchronized reset has released, and address phase captured in flops it does not hold.
     - fabric_reset
   * - R8
     - ``clk`` and ``fclk`` timed in phase at 10 ns in shift. Functional ``fclk``-to-``clk`` paths launch about 200 ps early against a 300 ps tree, and a few hundred miss hold in shift only.
     - medium
     - The clocks stay asynchronous in shift with the func crossing exceptions. Chains 0 to 6 are on ``clk`` and chain 7 on ``fclk``.
     - sign-off timing in shift at SS and FF, scan shift simulation
   * - R9
     - Valid, last, a 2-bit response and a 16-bit ID leave 19 of the 20 sideband bits. An ID above 0xFFFF loses bit 16.
     - medium
     - 17-bit ID, so 277 wires and 554 station flops.
     - workload (IDs with bit 16 set, every response code)
   * - R10
     - The reference step moves at a row boundary from a step costing about 100 bytes a tile to one costing 25. Weights over the stale sum put every tile of the next row at a quarter of its target.
     - medium
     - One row sum per step and plane, and the reciprocal of the selected one.
     - budget (its reference-step frame)
   * - R11
     - A hand-built trunk with clock gates on every stage gives 84 ps of skew over 72 gates, against 25 ps from the tree builder and a limit of 30 ps at port registers.
     - medium
     - Tree built from the pin by the tree builder, clock wires estimated on M5, SRAM clock pins joined after the tree.
     - skew script at SS and FF
   * - R12
     - 52 mW of macros is 74 mA against 21 mV at TT but 83 mA against 18.9 mV at SS. A grid at 2.65% at TT reads about 3.0% at SS.
     - medium
     - Power and static drop are judged at SS.
     - ir at SS
   * - R13
     - Table lookup, a Newton step and the two target multiplies make four chained multiplies. At two cycles each the first choice lands at cycle 11.
     - medium
     - No Newton step, a 512-entry table with its error bounded in the specification, no loop multiply over two cycles, first choice by cycle 8.
     - ``TURN_MAX`` on every run, placed timing of the rate loop at SS
   * - R14
     - A 4 mW macro fed by M5 straps with M6 thinned to a 21.6 um pitch adds about 8.8 mV (1.3%) to a mesh already at 1.5 to 2.7%.
     - medium
     - M6 keeps its full pitch over the FIFO field. Only M5 and M7 are thinned.
     - ir at SS with bump sources
   * - R15
     - 480-tile rows with a stride of 19,200 bytes and targets rising to about 70 bytes in the lower half. A row of 33,600 bytes overwrites the next row.
     - high
     - A start is refused unless ``STRIDE_p >= 32*ceil(99*W_p/32)``.
     - errors (refused start)
   * - R16
     - ``frst_n`` in mid-frame clears the base, stride and geometry that the core still uses, and the next frame's settings written early change them as well.
     - high
     - Every frame setting is copied into ``clk`` registers at an accepted start, and only ``rst_n`` clears the copies.
     - fabric_reset
   * - R17
     - Shared bus with ``ahb_hready`` held high by another slave. The first access after ``frst_n`` is acknowledged and lost.
     - medium
     - Address phase captured in flops the delayed reset does not clear, and wait states only in that access's data phase.
     - fabric_reset, ``ahb_hready`` not tied to ``ahb_hreadyout``
   * - R18
     - ``rst_n`` in mid-frame while the loop filter keeps sending the rest of the frame. The sample port has no rule for these blocks.
     - medium
     - Blocks are accepted and discarded (``DISCARD``) until the next accepted start, and software writes the start only between loop-filter frames.
     - core_reset
   * - R19
     - ``W`` = 17 at a budget of 2 bytes a tile. Each row of floor codes is 34 bytes and pads to 64, so every row overruns by 30 bytes. A reciprocal rounded up also lets a row's shares exceed ``S*W/T``.
     - high
     - Every reciprocal and share rounds down, and 31 bytes per remaining row are reserved in the spare bytes and in the minimum budget 2T + 31R.
     - budget
   * - R20
     - ``rst_n`` while the gatherer holds block 2 of a tile. Its block index sits behind a gate that opens only on an accepted block, ``smp_ready`` is low for the whole reset, and the index keeps 2, so the first tile after reset is built from the wrong blocks.
     - high
     - A clock gate is enabled whenever its unit reset register is high.
     - resets (random start state, ``rst_n`` while ``hold`` is high)
   * - R21
     - ``frst_n`` alone at its minimum length in mid-frame. The cleared ``BUSY`` synchronizer reads 0 for two ``fclk`` cycles after the slave leaves reset, and a ``CTRL.START`` written then is accepted while the frame runs.
     - high
     - The ``BUSY`` and ``CORE_RESET`` synchronizers of the fclk domain take no reset.
     - fabric_reset (``STATUS`` read and a start written in the first access after ``frst_n``)
   * - R22
     - ``CTRL.START`` written while ``rst_n`` alone holds the core. ``BUSY`` is low and the checks pass, the start is dropped at the crossing, and software waits for a ``FRAME_DONE`` that never comes.
     - medium
     - A start while ``STATUS.CORE_RESET`` is high is refused with ``CFG_ERR``.
     - core_reset (start written during the reset)
   * - R23
     - ``CTRL.START`` accepted, ``frst_n`` falls one ``fclk`` cycle later. The register file clears at the second ``fclk`` edge while the start is still in the core's synchronizer, so the core can copy a zero geometry and budget.
     - high
     - Start and ``REFSTEP`` copies launched before ``frst_n`` complete: the request stays high until the register file clears at the second ``fclk`` edge, longer than the core needs to take it, and the shadow registers that hold the checked values take no reset.
     - resets (``frst_n`` in each ``fclk`` cycle of a start's transfer)
   * - R24
     - 480-tile rows at 99 bytes a tile need about 105 row bursts and 30 one-beat map bursts every 1,920 cycles. With 8 outstanding, a burst that takes more than about 114 cycles from address to response fills the FIFO and slows the input.
     - medium
     - None in the block. The bound applies only at the highest cost (about 270 cycles at 25 bytes a tile), so it is stated to the integrator.
     - workload, slave response time at the bound
   * - R25
     - Both planes 480 tiles wide. With the cost SRAM chosen by the plane alone, column 256 + j reads and writes the entry of column j, so the weights of columns 256 to 479 come from other tiles of the row above. No row of 64 tiles or fewer reaches the second macro of a plane.
     - high
     - Column bit 8 selects one of the plane's two macros, on read and on write, and the low eight bits address it.
     - wide (weights that differ on both sides of column 256, in both planes)
   * - R26
     - A 480-tile row at 99 bytes a tile is 47,520 bytes, 1,485 words and 1,485 units of 32 bytes. A 10-bit word or unit count wraps at 1,024, and the bytes remaining stay 32,768 too high, which with 1,920 tiles left raises every share by about 17 bytes.
     - high
     - Row byte sums are 16 bits wide and word and unit counts 11 bits.
     - wide (the first row of each plane at 99 bytes a tile, and a whole frame in which such a row is a large part of the budget)
   * - R27
     - 480 tiles at 99 bytes give a weight sum of 47,520, so ``e`` = 15 and ``W * RW`` needs bit 8 of ``W``. A 15-bit sum, a top-bit search over 13 bits or an 8-bit width in the product passes every row of 64 tiles, whose sum is at most 6,336.
     - high
     - Weight sums of 16 bits, the top bit sought over all of them, and ``W`` at its full 9 bits in ``WR``.
     - wide
   * - R28
     - A full-size frame holds ``T`` = 1,965,120 tiles and ``R`` = 4,094 rows. A 20-bit ``T`` more than doubles ``RT`` and every share, and an 11-bit ``R`` leaves ``31R`` 63,488 bytes short. Neither shows below 1,048,576 tiles and 2,048 rows, and a share at its limit hides both.
     - high
     - ``T`` is 21 bits and ``R`` 12 bits wide.
     - wide (``T`` at full size, shares below their limit), tall (``R`` = 4,094 at a fitted budget, in the first 48 rows of a frame of two 2,047-row planes)
   * - R29
     - Planes of 2,047 rows. A gatherer that keeps ten bits of a plane's height ends plane 0 after 1,023 rows, and the row order after one plane runs out, the row numbers above 1,023 and the size maps at ``MAPBASE_p + 1024 * y`` up to ``y`` = 2,046 are not reached by rows of 8 or fewer.
     - high
     - Row counts and row numbers are 11 bits wide throughout.
     - tall (plane 0 to row 2,046 after plane 1 has run out), tall_plane1 (plane 1 to row 2,046 after plane 0 has run out)
   * - R30
     - 480 map entries fill 240 words of a size-map macro and take 30 beats. A word address of five bits passes every row of 64 tiles or fewer and overwrites the first 32 words.
     - high
     - Map word addresses are 8 bits and beat counts 5 bits wide.
     - wide
   * - R31
     - A budget just above 2^31. The spare bytes need a 32-bit multiplicand and a sign at bit 33. A 31-bit multiplicand passes every run whose budget is below 2^31 or whose shares are at their limit, and here it leaves ``S`` near zero, so that the targets fall to a few bytes.
     - high
     - ``S`` is formed in 34 bits and multiplied in 32.
     - wide (budget 2^31 plus the minimum, the only frame that fails with a 31-bit multiplicand)
   * - R32
     - A whole frame of two 480 x 2047 planes takes minutes, so ``RT`` for ``T`` from 1,965,120 down to the last rows, ``S * RT`` over its whole range and the table entries that no run's weight sum selects are never simulated.
     - medium
     - None in the testbench. The rate divider and multiplier are left to unit-level proofs over their full input ranges, and the 512 table entries to a check against ``floor(2^26 / (n + 1))``.
     - unit proofs of ``mrfc_rate_divide`` and ``mrfc_rate_multiply``; ``make formal`` for the table
   * - R33
     - ``frst_n`` released within about 10 ns of a frame end. The register block sets ``frame_running`` again from the run state, which is still seen high, while the frame's status is dropped because the core side still sees the fabric reset. ``STATUS.BUSY`` then stays high and every ``CTRL.START`` is refused until a core reset.
     - high
     - A frame found from the run state after a fabric reset also ends when the run state falls.
     - resets (44 releases of ``frst_n``, 0.5 ns apart, around a frame end)
   * - R34
     - Both sign-off modes hold ``scan_en`` by case analysis, so its tree to about 18,600 scan-enable pins is timed only by the layout's constraints. Timed as an input in shift, a launch against one clock reaches the other clock's flops as a crossing, and its 4.0 ns budget cannot meet the 1 ns bound that every crossing must keep.
     - medium
     - None in the block. The shift mode keeps the case analysis with its written reason (the enable is high at every shift edge and falls only for the capture pulse, which no mode times), and the layout times and repairs the tree against clk at 1.0 GHz with no input delay.
     - layout constraints (scan_flow), sign-off electrical check (capacitance and fanout of the tree)
   * - R35
     - Hold at FF is closed with a 10 ps margin on global-route parasitics, but the extracted clock tree is about 26 ps faster at FF, which takes 5 to 6 ps from every scan link between gated branches. Sign-off read +6.0 ps.
     - medium
     - A post-route ECO stage repairs the extracted design in both modes at SS and FF and reroutes the changed nets.
     - sign-off slack (hold +9.4 ps at FF on the layout of c694e0e)
   * - R36
     - Two whole frames of two 16 x 2047 planes (131,008 tiles, 558 us) in one run. On the final netlist each start took 299 to 311 s of wall time on the machine of the Release 1.0 run and about 1,174 s on a second machine of the same kind, against a gate-level time-out of 20 minutes, so the verdict of the release depended on the machine's speed and load.
     - high
     - The tall geometry is split over two runs. Each starts a frame of two 2,047-row planes and checks its first 48 rows before a core reset ends it, and then runs one whole frame in which one plane reaches row 2,046 after the other, 3 rows high, has run out. Each run now processes 33,568 tiles.
     - tall, tall_plane1 (gate-level wall time of every run in the release record)
   * - R37
     - The 668 pins outside the pass-through, ``clk`` and ``rst_n`` were placed within ranges in the netlist's order, so 638 of them moved between two layouts of the same ports, while the integrator holds the abstract of Release 1.0.
     - high
     - Every pin is placed from the pin file taken from the final layout of Release 1.0, and a check compares each layout's pins with that file.
     - pin check on the placed and the final layout
   * - R38
     - Rows of 480 tiles and 16 tiles in turn (``RATIO`` 1) against a system cache that never stalls. A map beat left only after the row's end, one every 16 cycles, so the 30 beats of a wide row took about 480 cycles while the narrow row after it took 69, and the next wide row waited about 420 cycles for its buffer (4.567 cycles a tile). A narrow plane 0 at ``RATIO`` 3 also held, because a narrow row's map waited behind the wide row's in the same buffer.
     - high
     - Each map beat is written out as soon as its eight words are written, the older row's buffer first, so a buffer is free before the row after next needs it (specification, Memories, Size-map buffers).
     - rows (also run at the end of wide)
   * - G1
     - The 1.2 GHz grade takes 166.7 ps from every setup slack of the release. The ``axi_wdata`` port flops drive their pins with a 550 ps output delay and no logic to pipeline away, and the release's worst-path record lists only the quantizer, so other failing classes stay unknown until the layout is timed at the grade's period.
     - high
     - The release layout is timed with the grade's constraints first, and every failing endpoint is listed by class before the grade's RTL starts. The AXI port stage is redesigned with the flops at the pins.
     - ``make grade-timing`` and ``make grade-signoff-timing`` on the release layout (run record "Timing of the release layout at 0.8333 ns"); the port groups of the grade's baseline (run record "Class timing of the 1.2 GHz baseline": ``axi_w*`` +59.6 ps after the tree) and the grade's sign-off slack
   * - G2
     - The cost SRAMs at 1.2 times the current on the release grid: the static drop grows with power on a fixed grid, before the grade's added flops.
     - high
     - The grade's grid is reworked on the same bumps, aiming at about 2.7%, and the abstract's supply shapes change with it.
     - ``make grade-signoff-drop`` on the release layout (run record "Static drop of the 1.2 GHz grade on the release layout"); the grade's ir check and drop map (run record "Grid of the 1.2 GHz grade")
   * - G3
     - The release's turnaround is 8 of 10 cycles, so a third added cycle on the chain from the last choice to the next target breaks the bound.
     - high
     - The grade's rate-loop schedule is written cycle by cycle with each step's slack, with at most two added cycles, and work that can be done during the row moves off the chain first.
     - rate loop by cycle in the timing run records (every step of the released 8-cycle schedule passes at placement in the grade's baseline, worst +34.2 ps); the specification's section for the grade; the bench's turnaround (8) and row-gap (5) figures in the grade's sign-off
   * - G4
     - A grade that edits the shared RTL and constraints changes the released netlist, and with it the release's placement and pins, while the release has only +29.9 ps of setup.
     - high
     - The grade has its own design file with the define ``MRFC_1G2``, its own top SDC files and configuration. The released netlist and final DEF are compared with their hashes.
     - ``make check-release-netlist`` in CI, ``make check-release-layout`` in the whole run (G11 adds the placed DEF in CI)
   * - G5
     - Pins placed within ranges follow the netlist's order, so a netlist with more flops would move them.
     - high
     - Every level's floorplan places every pin from ``flow/pins.csv`` (R37).
     - pin check on the placed and the final layout, and against damaged copies
   * - G6
     - The released testbench at a ``clk`` period below 0.9317 ns: ``test=resets`` stops in its ``frst_n`` release sweep with the simulator's "Missed a time slot?", because the sweep waits a negative time.
     - high
     - The sweep's lead follows the period, and both clocks run on whole picoseconds. Every run passes from 0.8 to 1.0 ns on the released RTL.
     - ``make bench-grade-period`` and ``make check-bench-grade-period-fault`` in CI
   * - G7
     - The bench's turnaround figure is the block's own ``TURN_MAX``. A schedule that misplaces the counter's start reports a turnaround shorter than the real one, and no run fails.
     - medium
     - ``test=workload`` measures the row gap at the sample port from the handshakes alone and requires the 5 cycles that the specification gives when neither the packer nor a size-map buffer holds the pipeline.
     - ``FIGURE row_gap_cycles`` in ``test=workload``; ``make check-turnaround-fault`` in CI
   * - G8
     - The first look times a netlist synthesized for 1.0 ns, while synthesis sizes every sum, product and port path from the clock it is given, and the first plan's only fix for the quantizer is a stage of 6,520 flops.
     - high
     - The unchanged RTL is synthesized with the grade's constraints, placed and clock-built as the grade's baseline, and a stage is written only for a class that misses by more than 5% of the period at placement. None does (quantizer products -31.5 ps, ``axi_awaddr`` -9.4 ps), so the grade adds no stage and no flop.
     - class tables at placement and after the tree (run record "Class timing of the 1.2 GHz baseline"); the specification's section for the grade records each planned fix as kept or dropped
   * - G9
     - Every failing register class of the first look launches 41 to 53 ps late behind a clock gate, against the tree's 20 ps skew aim.
     - high
     - The gated branches are measured in the grade's tree: every one of the 72 gates lies within -8.8 to +12.0 ps of the ungated mean at SS after the tree and within -11.3 to +10.7 ps routed. The 41 to 53 ps figure is the late launch less the early capture of a worst path, which carries the 5% derates on both clock paths before the reconvergence credit, not an imbalance of the branches.
     - ``make grade-gate-latency`` at SS and FF after the tree and routed; the capture-minus-launch column with its CRPR in the same record
   * - G10
     - An early clock on the AXI output flops would take the paths from ``axi_wready`` and ``axi_awready`` into ``axi_wvalid``, ``axi_awvalid`` and the W register's clock gate.
     - high
     - No port flop's clock moves early in the grade, so every flop and gate that takes an AXI input stays at the mean arrival. ``axi_awready`` has its own row in the specification's table (+47.5 ps after the tree).
     - grade sign-off setup at SS and hold at FF; the AXI input rows of the baseline's class tables
   * - G11
     - A grid change for the grade in the shared grid script changes the final DEF of ``mrfc``, while the netlist hash in CI still passes.
     - medium
     - The grade's grid, tree and port-placement settings sit in ``flow/mrfc_1g2``, read only through its level settings; shared scripts reach them through hooks that ``mrfc`` never fills. CI compares ``mrfc``'s placed DEF with the release build's hash.
     - ``make check-release-placed`` and ``make check-release-placed-fault`` (widened M8 pairs in the shared grid script) in CI
   * - G12
     - The added flops of the first plan would bring the grade's floorplan to about 56.8% in the fixed outline, while the floorplan check accepts 51 to 53%.
     - medium
     - The grade's floorplan figure comes from its own synthesized scan netlist (52.71%, with no added flops) and the check holds the grade to 52.7% within a point; the die-area goal stays locked.
     - the floorplan check at the grade's figure in ``make grade-ci``; the die-area goal in the grade's sign-off
   * - E1
     - ``AXI_ATTR``, its start copy and its core copy sit behind three different clock gates, and ``axi_awcache`` is ungated beside ``axi_awid``, while the ``axi_awcache`` pins lie among the ``axi_wdata`` port flops behind ``u_axi.u_out_gate``. A flop on the nearest leaf loads on the wrong enable: a first row burst granted while ``out_load`` is 0 leaves with the reset value, a write of 0x3F read back from the shadow gate's leaf gives 0x33, and a core copy on an ungated leaf samples the fabric copy every cycle.
     - high
     - Each new flop's clock pin joins a leaf of the branch that the patched netlist gives it (specification, ECO 1, layout change).
     - ``equiv``, ``crossings`` and ``clocks`` of ``mrfc_eco1``; the attribute checks of ``test=errors`` (``ROW_CACHE`` 15 and ``MAP_CACHE`` 3 checked from the frame's first burst of each kind and read back), and ``make check-eco1-bench-faults``
   * - E2
     - The grant logic gains four loads 31 to 71 um away, repair upsizes a released cell on that path, the wider cell does not fit its site, detailed placement shifts it, and ``frozen`` placement fails on a moved cell that no exception names.
     - medium
     - Released cells stay locked. Repair on them keeps the footprint (Vt swap) or inserts buffers, and a cell that must move is listed under ``except`` with its reason. The cells-moved target is 0.
     - ``frozen`` of ``mrfc_eco1`` with no released cell moved
   * - E3
     - Extraction needs routed nets, so the repair runs after the incremental route, and its buffers (the release's post-route stage added 424 and rerouted 848 nets) reach fill and GDS unrouted.
     - medium
     - A second incremental round after the repair (wires of the changed nets removed, global and detailed route, antenna repair) before fill.
     - no unrouted net in the ECO stage's log; ``routing`` and ``lvs`` of ``mrfc_eco1``
   * - E4
     - The chains hold 2,531 and 6 x 2,530 flops, and the floorplan check fails above a spread of 2. Stitching by place puts the four AW flops at the north edge on one chain and the eight core-copy flops on one chain, a spread of 5 to 9.
     - medium
     - The twelve ``clk`` flops go two each to chains 1 to 6; the sixteen ``fclk`` flops join chain 7.
     - the floorplan check's chain balance on the ECO's layout, and the scan shift simulation through all eight chains
   * - E5
     - A goal in the unlocked configuration (cells moved 0) could be edited after a run that misses it, and the lock would still pass.
     - medium
     - Not adopted: the counts follow from the netlist change, which the plan does not fix, so they could not be locked before it existed. They are written in the specification (ECO 1, targets) before the first run and stand as goals in the ECO's configuration; a later change to one is recorded here with its reason.
     - the goals of ``mrfc_eco1`` compared with the specification's first statement of them
   * - S1
     - ``mrfc_spare`` adds about 80 spare scan flops with clock, scan enable and scan input tied low, so none is on a chain, while the Test section allowed only the four reset synchronizer flops outside the chains. The chain check of the final layout would report each unused spare flop as a scan flop on no chain.
     - high
     - The Test section and the project's chain check leave unused ``spare_*`` flops with a tied clock outside the chains, and a used spare flop stays under the chain rule.
     - the chain check on the final layouts of ``mrfc_spare`` and ``mrfc_eco2``, with its fault case of a used spare flop left off its chain
   * - S2
     - The three ``axi_awprot`` pins are driven by tie cells in the release, so port buffering gave them none. Three spare flops wired straight to the pins would leave a switching port without a buffer, which the sign-off electrical rules fail.
     - high
     - Each pin is driven through a spare inverter beside it, and the reserve at the AW pins holds four flops and four inverters.
     - ``electrical`` and ``timing`` of ``mrfc_eco2``, with the 550 ps output budget met through the inverter
   * - S3
     - The core copy's only loads are the three copies at the north pins, so choosing a spare by its loads picks flops there, while its clock must come from a leaf of the core settings gate at the east edge. Metal can add no clock buffer, and a bare 200 to 250 um clock wire misses the clock-pin slew and launches late.
     - high
     - Each used spare flop lies within 30 um of a leaf of its own clock branch, and spare buffers carry the data instead.
     - ``clocks`` of ``mrfc_eco2``; the table of used spares with each flop's distance to its leaf driver
   * - S4
     - Four spare flops near the register block and one AO21 a cluster fall short of a change of a few register bits: ECO 2 needs nine flops on three clock gates and an AO21 at each of three read-data D pins. The shortage would show only after the base layers are fixed.
     - medium
     - Reserves of 12 flops within 30 um of a leaf of each of the register block's gates, 4 AO21 and 12 other gates by the read-data register, and 4 flops and 4 inverters within 15 um of the AW pins, set in the specification before the first run.
     - the hand-off spare table of ``mrfc_spare``, with each reserve counted by script from the final DEF, and its fault case
   * - S5
     - ECO 1's new flops left 22 hold misses at FF on their scan links (worst -10.3 ps), mended by 26 new buffers. A metal-only change can add none, so most used flops would stay off the chains.
     - medium
     - Each used flop joins its chain next to a flop on its own clock leaf, a spare hold delay cell beside each reserve flop can go into its link, and a used flop that still cannot join is a miss in the pending list with its reason.
     - hold at FF in ``shift`` and ``func`` of ``mrfc_eco2``, and the scan shift simulation through all eight chains
   * - S6
     - The spare stage's first run rerouted 202 nets against the specification's target of 2 a cluster plus 10 (120 for 55 clusters): the 110 tie nets, and 92 released nets beside the clusters that the router moved to clear M2 spacing to the new tie wires. Holding those nets in place left shorts that the router could not clear, and a site of padding on each side of the spares only brought 92 down to 83.
     - low
     - Target changed after the first run to 220 nets, 2 tie nets and up to 2 moved nets a cluster. The moved nets keep their pins, and setup, hold, drop and power read as ECO 1's.
     - the goals of ``mrfc_spare``
