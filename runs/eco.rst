Post-route ECO stage and the fast-corner hold margin
====================================================

The last timing repair of the flow ran on the global routes, and nothing repaired the detailed-routed design.
At commit a30325e the route stage closed hold at FF with 10.0 ps on global-route parasitics, and sign-off read +6.0 ps on the same layout.
A stage ``eco`` now sits between ``route`` and ``final`` (``make eco``, then ``make final`` and ``make gds``).
It extracts the routed design, repairs it in both sign-off modes at SS and FF, routes the changed nets again in detail and extracts once more.
The final stage reads its database.

Where the hold margin went
--------------------------

The routed database of a30325e, which the flow rebuilds exactly (``route.def`` has the same hash), was timed with the flow's constraints in one session with both corners loaded.

================================================ ==============
parasitics                                       hold at FF, ps
================================================ ==============
global-route estimate, after detailed routing    10.0
extracted, SPEF read once for both corners       5.4
extracted, SPEF read once for each corner        5.4
sign-off command, func and shift                 6.0
================================================ ==============

Reading the SPEF once for each corner changes nothing here, because ASAP7 has one set of extraction rules and the SPEF reaches every scene that exists when it is read.
The SRAMs' typical-only views and their 10% derate do not bear on the worst paths, which run from flop to flop, and the 5% derates are the same in the flow's constraints and in both sign-off modes.
The mode does not matter either, because func and shift give the same hold figure at FF and the flow's constraints find the same worst endpoints.

The loss is in the clock network.
The worst endpoints are direct scan links (QN to SI) between flops on different gated branches of the clk tree.
For the worst one (``u_quant.g_entry[10].data[187]`` to ``u_quant.read_active``), the two estimates compare as follows:

====================================== ========== ==========
item, ps                               estimate   extracted
====================================== ========== ==========
launch clock latency                   186.8      160.3
capture clock latency                  211.9      187.8
clock reconvergence pessimism credit   19.8       16.6
data path (QN to SI)                   29.7       29.4
library hold time                      5.3        5.1
slack                                  11.1       5.4
====================================== ========== ==========

The estimate prices the clock trunks by the layers they will be routed on, which makes the tree about 26 ps slower than the extracted one at FF.
The common part of the tree is then shorter once extracted, so the credit for the 5% early and late derates on it falls by 3.2 ps, and the two branches drift 2.4 ps further apart.
Every route-stage hold margin therefore shrinks by 5 to 6 ps on the scan links, which carry no logic that could absorb it.
The remaining 0.6 ps between the flow's extracted figure and sign-off's comes from their different extraction and timer.

The ECO stage
-------------

``flow/eco.tcl`` reads the routed database, defines both modes (``constraints/mrfc_func.sdc`` and ``constraints/mrfc_shift.sdc``) at SS and FF, extracts, and reads the SPEF for each scene.
It then repairs slew, capacitance and fanout, setup with a margin of 10 ps and hold with a margin of 12 ps, without moving any cell that it does not change.
Cells that kept their master stay locked during legalization, every net whose pins changed loses its wires, and the router routes those nets again.
Hold repair pads only the ends below the margin, because padding every narrow end added 3,399 hold buffers to the same layout.

A first run aimed hold at 10 ps.
It added 70 hold buffers and rerouted 140 nets, and the flow's own extraction read +10.1 ps at FF, which sign-off read as +9.0 ps.
The margin was then raised to 12 ps::

   routed SS: setup WNS 36.9 ps, TNS 0.0 ps, hold WNS 15.6 ps, TNS 0.0 ps
   routed FF: setup WNS 240.3 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps
   [INFO RSZ-0046] Found 404 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 424 hold buffers.
   eco: 424 cells inserted, 0 resized, 0 removed, 0 moved, 848 nets rerouted
   eco SS: setup WNS 36.9 ps, TNS 0.0 ps, hold WNS 25.2 ps, TNS 0.0 ps
   eco FF: setup WNS 240.3 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps
   eco SS_shift: setup WNS 265.5 ps, TNS 0.0 ps, hold WNS 17.3 ps, TNS 0.0 ps
   eco FF_shift: setup WNS 632.0 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps

Setup and slew needed no change.
Sign-off reads this layout at +9.1 ps at FF, so the stage takes back 3.1 of the 4 ps that were lost but does not reach 10 ps at sign-off.
The worst links are read 3 ps lower by sign-off than by the flow (+9.1 against +12.8 ps for ``u_quant.g_entry[8].data[65]``).
With the sign-off command's own SPEF read into the ECO session, the flow's timer gives sign-off's figures (+9.1 ps hold at FF, +43.4 ps setup at SS), so the rest of the difference lies in the extraction, not in the timer or the constraints.
The higher margin gained only 0.1 ps at sign-off for six times the buffers, because sign-off's worst links are other ones than the flow's.
The router left no violation, and no antenna violation was found.
The stage takes about one minute on 8 threads.

Scan enable in shift
--------------------

Both sign-off modes held ``scan_en`` by case analysis, so its tree to the scan flops and clock gates was timed and slew-checked only by the flow's constraints.
The shift mode was changed to time it as an input with the 4.0 ns budget against clk and, with ``-add_delay``, against fclk, since chain 7 runs on fclk, with the launches on the other clock as false paths.
On that layout the enable tree was the worst hold path at SS (+18.8 ps) and passed setup with over 5 ns.

The whole sign-off run of commit 2684f7e then failed its constrained check::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk to fclk: no bound on the paths to u_regs.base0_high[0]$_SDFFE_PP0P_/SE, ... and 920 more;
              fclk to clk: no bound on the paths to u_axi.axi_awaddr[0]$_SDFFE_PP0P_/SE, ... and 17781 more

A launch of ``scan_en`` against one clock that ends at a flop of the other is a crossing, and sign-off requires every crossing to keep a bound of ``set_max_delay -ignore_clock_latency``, which a false path removes.
The longest allowed bound is the specification's 1 ns, and the 4.0 ns input budget alone exceeds it, so no bound can hold these paths.
Commit c694e0e therefore holds ``scan_en`` at 1 in shift again, with the written reason in ``constraints/mrfc_shift.sdc``: it is high at every shift edge and falls only for the capture pulse, which no mode of the specification times.
Its tree stays timed and repaired by the flow's constraints, which clock it against clk at 1.0 GHz with no input delay, and the sign-off electrical check still holds its capacitance and fanout.
The layout of c694e0e is identical to that of 2684f7e (same final DEF), because the flow's own constraints did not change.

Results
-------

Sign-off figures, from ``signoff run signoff/mrfc.toml --only slack,electrical,clocks`` for the first three columns and from the whole run of commit 2684f7e for the last:

=========================== ============= ============= ============= =====================
figure                      a30325e       ECO at 10 ps  ECO at 12 ps  2684f7e, whole run
=========================== ============= ============= ============= =====================
setup at SS                 +43.7 ps      +43.7 ps      +43.7 ps      +29.9 ps
hold at FF                  +6.0 ps       +9.0 ps       +9.1 ps       +9.4 ps
hold at SS                  +16.9 ps      +17.1 ps      +18.8 ps      +15.7 ps
hold buffers added by ECO   n/a           70            424           500
slack, electrical, clocks   pass          pass          pass          pass
=========================== ============= ============= ============= =====================

The middle two columns are layouts of the working tree after commit f94e2d9, on the RTL of a30325e.
The last is the layout of the register-block correction (commit e96f5cd), on which synthesis and placement came out differently, so setup at SS fell to +29.9 ps on other quantizer paths.
Its ECO stage inserted 500 hold buffers and rerouted 1,000 nets.
That run failed only on consequences of the timed enable: the crossing above, a shift crossing entry for ``scan_in*`` that then matched nothing, and the record of the exception figures that it moved.
Its hold at SS was +15.7 ps in both modes.

What was not checked
--------------------

The flow's extraction still differs from sign-off's by up to 3 ps on the scan links, and which setting causes it was not found.
The ECO stage does not reach the route stage's 10 ps hold margin at sign-off (+9.4 ps on the layout of c694e0e).
Figures on paths that touch the SRAMs rest on their typical-only views and are estimates.
