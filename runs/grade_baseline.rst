Class timing of the 1.2 GHz baseline
====================================

The baseline of ``mrfc_1g2`` is the released RTL, unchanged, synthesized with the grade's constraints at 0.8333 ns, placed in the released outline and clock-built with the released tree settings.
It was timed by class with the grade's sign-off constraints at placement, with ideal clocks, and after the tree and its repair, with parasitics estimated from placement.
At placement func setup at SS reads -31.5 ps and -110.6 ps over 13 endpoints, 9 in the quantizers' partial products and 4 at the ``axi_awaddr`` outputs.
No class misses by more than 41.7 ps (5% of the period), so none of the draft's stages or restructures is kept.
After the tree every mode and corner passes (func setup at SS +8.8 ps, hold +9.4 ps at SS and +2.4 ps at FF).
The gated branches of the tree are balanced: the mean arrival behind each of the 72 clock gates of ``clk`` lies within -8.8 to +12.0 ps of the ungated registers' mean at SS, and within -7.0 to +11.6 ps at FF.

Run
---

The runs were made on 2026-12-25 from a working tree at commit aa87db8 that also held the changed scripts named here.
The baseline's stages are in ``/var/cache/mrfc-hA/base`` (``place.def`` sha256 e907ad03..., ``cts.def`` 361414548...), copies of the grade's flow build, whose routed layout is in ``build/flow_1g2/final`` (``mrfc.def`` b7b89fc9..., ``mrfc.spef`` aec7ee22...)::

   make -j4 grade-timing-place GRADE_LAYOUT=/var/cache/mrfc-hA/base GRADE_PLACE_BUILD=/var/cache/mrfc-hA/timing_place
   make -j4 grade-timing-cts GRADE_LAYOUT=/var/cache/mrfc-hA/base GRADE_CTS_BUILD=/var/cache/mrfc-hA/timing_cts
   make -j4 grade-gate-latency GRADE_LAYOUT=/var/cache/mrfc-hA/base GRADE_ROUTED=build/flow_1g2 \
       GATE_LATENCY_BUILD=/var/cache/mrfc-hA/gate_latency
   make grade-timing GRADE_LAYOUT=build/flow_1g2 GRADE_TIMING_BUILD=/var/cache/mrfc-hA/timing_final

The first two run ``scripts/grade_timing.tcl`` with ``GRADE_STAGE=place`` or ``cts`` once for each of func and shift at SS and FF, one thread a session, and then ``scripts/grade_classes.py --stage place`` (or ``cts``).
A stage session reads the stage's DEF and estimates its parasitics from placement with the platform's layer figures and the clock wires on M5, as the flow does.
At placement ``::clock_tree_built`` stays 0, so the SDC leaves the clocks ideal and the port delays count from the clock edge.
After the tree the clocks propagate and the port delays count from the mean clock arrival at the registers.
The third runs ``scripts/gate_latency.tcl`` at SS and FF on ``cts.def`` and on the routed netlist and SPEF.
The fourth is the existing target on the routed layout, quoted only in the summary of stages below.

Before these runs the final mode of the changed script was run once on the release layout (``/var/cache/mrfc-rel101/flow``) in func at SS, and every report it wrote was identical to the first look's.

Agreement with the flow
-----------------------

The flow's own figures come from ``place.log`` and ``cts.log`` of the baseline, which time the layout constraints (``constraints/mrfc_1g2_flow.sdc``) in the layout tool.

========================== ================== ==========================
figure                     flow log (ps)      this run, func (ps)
========================== ================== ==========================
placement setup WNS / TNS  -31.4 / -110.9     -31.5 / -110.6
after the tree, setup WNS  +11.3              +8.8
after the tree, hold WNS   +11.4 SS, +5.5 FF  +9.4 SS, +2.4 FF
========================== ================== ==========================

After the tree the layout tool prices clock trunks by the layers they will be routed on, while openroad applies the M5 figure to every clock net, which puts the register mean at 334.8 ps at SS against 308 to 322 ps in the flow's report.
The placement estimate is made both before and after the constraints are read, because the estimates of the nets at the output ports follow the constraints: with one estimate ahead of them the ``axi_awaddr`` outputs read up to 1 ps better than the flow (TNS -106.0 ps).
The flow log's figure right after the tree and before its repair (SS setup -105.0 ps) is not reproduced, because ``cts.def`` is written after the repair.

Stages
------

The table is taken by hand from the summaries of the three runs, func mode.

=============================== =========== =========== ============== ============
stage                           setup SS    setup TNS   hold SS / FF   setup FF
=============================== =========== =========== ============== ============
placement, ideal clocks         -31.5       -110.6      +12.2 / -14.6  +78.0
after the tree                  +8.8        0.0         +9.4 / +2.4    +116.8
routed (flow's SPEF)            +24.0       0.0         +24.2 / +11.6  +120.6
=============================== =========== =========== ============== ============

The hold misses at placement are the SRAM inputs of the packing FIFOs and size maps at FF (2,055 endpoints), which the tree stage repairs as it does in the release.
Shift passes setup by 150.1 ps at placement, 150.8 ps after the tree and 120.7 ps routed.

At placement
------------

The tables of this section were generated by ``scripts/grade_classes.py --stage place`` from the reports of the placement runs (``/var/cache/mrfc-hA/timing_place/tables.rst``).
With ideal clocks the capture minus launch column is zero.

===== ====== ================ ============== ============= =============== ============= ============
mode  corner setup worst (ps) setup TNS (ps) setup failing hold worst (ps) hold TNS (ps) hold failing
===== ====== ================ ============== ============= =============== ============= ============
func  SS     -31.5            -110.6         13            12.2            0.0           0
func  FF     78.0             0.0            0             -14.6           -19745.4      2055
shift SS     150.1            0.0            0             23.3            0.0           0
shift FF     463.5            0.0            0             -14.6           -19745.4      2055
===== ====== ================ ============== ============= =============== ============= ============

Failing setup endpoints in func at SS:

============ ============= ================= ===== ========== ======== ===== ================ ===================== ============================================
class        start unit    end unit          count worst (ps) TNS (ps) depth cell / wire (ps) capture - launch (ps) clock gate
============ ============= ================= ===== ========== ======== ===== ================ ===================== ============================================
register clk u_regs.u_core u_quant           6     -31.5      -81.1    20    774 / 38         0.0                   launch behind u_regs.u_core.u_settings_gate
output       u_axi         other axi outputs 4     -9.4       -20.9    6     218 / 45
register clk u_quant       u_quant           3     -4.3       -8.7     18    747 / 32         0.0                   launch behind u_quant.g_stage_gate[0].u_gate
============ ============= ================= ===== ========== ======== ===== ================ ===================== ============================================

============ ========= ========
class        endpoints TNS (ps)
============ ========= ========
register clk 9         -89.8
output       4         -20.9
all          13        -110.6
============ ========= ========

Every setup endpoint within 50 ps of failing in func at SS, by class:

============ ============= ================= ========= ======= ========== ===================== ============================================
class        start unit    end unit          endpoints failing worst (ps) capture - launch (ps) clock gate
============ ============= ================= ========= ======= ========== ===================== ============================================
register clk u_regs.u_core u_quant           139       6       -31.5      0.0                   launch behind u_regs.u_core.u_settings_gate
output       u_axi         other axi outputs 25        4       -9.4
register clk u_quant       u_quant           268       3       -4.3       0.0                   launch behind u_quant.g_stage_gate[0].u_gate
input        axi inputs    u_axi             6         0       0.6
register clk u_axi         u_axi             9         0       20.7       0.0
register clk u_regs.u_core u_rate            8         0       24.6       0.0                   launch behind u_regs.u_core.u_settings_gate
register clk u_rate        u_rate            13        0       34.2       0.0
input        smp_*         u_gather          2         0       35.8
register clk u_axi         u_fifo0           1         0       44.9       0.0
============ ============= ================= ========= ======= ========== ===================== ============================================

The worst path of each class of the draft plan and of each port group in func at SS, passing or not:

=================================== ========== =========================================================== =================================================== ===== ================ ===================== ===========================================
class                               worst (ps) start                                                       end                                                 depth cell / wire (ps) capture - launch (ps) clock gate
=================================== ========== =========================================================== =================================================== ===== ================ ===================== ===========================================
quantizer partial products          -31.5      u_regs.u_core.recip[19]$_SDFF_PP0_/QN                       u_quant.g_step[1].u_step.low_product[142]$_DFF_P_/D 20    774 / 38         0.0                   launch behind u_regs.u_core.u_settings_gate
rate controller                     24.6       u_regs.u_core.width1[2]$_SDFF_PP0_/QN                       u_rate.plane_tiles1[19]$_DFFE_PP_/D                 19    747 / 3          0.0                   launch behind u_regs.u_core.u_settings_gate
AXI master internal                 20.7       u_axi.g_stream_queue[0].u_queue.read_ptr[0]$_SDFFE_PP0P_/QN u_axi.request[0]$_SDFF_PP0_/D                       20    730 / 16         0.0
axi_wready                          0.6        axi_wready                                                  u_axi.credit[2]$_SDFF_PP0_/D                        8     223 / 11
axi_awready                         158.0      axi_awready                                                 u_axi.axi_awvalid$_SDFFE_PP0P_/D                    3     63 / 1
sample sideband inputs              131.9      smp_tile_x[0]                                               u_gather.st_sideband$_SDFF_PP0_/D                   8     258 / 39
AXI write address outputs (axi_aw*) -9.4       u_axi.axi_awaddr[10]$_SDFFE_PP0P_/QN                        axi_awaddr[10]                                      6     218 / 45
AXI write data outputs (axi_w*)     86.7       u_axi.axi_wdata[255]$_DFF_P_/QN                             axi_wdata[255]                                      2     165 / 2
pass-through entry (mc_in_*)        232.7      mc_in_valid                                                 u_pass.u_station1_gate.u_icg/ENA                    1     25 / 3
pass-through exit (mc_out_*)        144.4      u_pass.station2_data[25]$_DFF_P_/QN                         mc_out_data[25]                                     2     203 / 6
packer                              68.4       u_pack.in_width[1]$_DFF_P_/QN                               u_pack.merge_quad[2][21]$_DFF_P_/D                  14    691 / 15         0.0                   launch behind u_pack.u_in_gate
=================================== ========== =========================================================== =================================================== ===== ================ ===================== ===========================================

The rate loop's steps at SS, assigned by the registers that each one writes:

===== ================================================ ========= ======= ========== ============================================ ====================================== =====
cycle step                                             endpoints failing worst (ps) start                                        end                                    depth
===== ================================================ ========= ======= ========== ============================================ ====================================== =====
-1    row sums complete, SW and REFSTEP taken          220       0       56.4       u_regs.u_core.cfg_refstep[2]$_SDFFE_PP0P_/QN u_rate.weight_sum[14]$_DFFE_PP_/D      21
0     last choice, e and n from SW                     259       0       167.4      u_rate.target_read$_SDFFE_PP0P_/QN           u_choose.g_queue[3].data[38]$_DFF_P_/D 11
1     row bytes and u, RW from the table               50        0       71.8       u_rate.table_index[8]$_DFF_P_/QN             u_rate.table_recip[0]$_DFF_P_/D        11
2     S * RT and W * RW in carry-save form, B less 32u 295       0       34.2       u_rate.weight_width[1]$_DFFE_PP_/QN          u_rate.width_low[21]$_DFF_P_/D         18
3     base, WR                                         39        0       62.0       u_rate.width_high[0]$_DFF_P_/QN              u_rate.weight_recip[9]$_DFF_P_/D       19
4     G in carry-save form                             95        0       54.2       u_rate.base[20]$_DFFE_PP_/QN                 u_rate.g_sum[26]$_DFF_P_/D             8
5     G                                                29        0       73.9       u_rate.g_carry[3]$_DFF_P_/QN                 u_rate.g_value[21]$_DFFE_PP_/D         18
6     share + 2 in carry-save form                     60        0       40.7       u_rate.weight_read$_SDFFE_PP0P_/QN           u_rate.share_sum[7]$_DFF_P_/D          13
7     target of the first tile                         19        0       77.7       u_rate.share_sum[3]$_DFF_P_/QN               u_rate.target_entry[1][6]$_DFFE_PP_/D  20
row   frame start, P and RT during the row             649       0       24.6       u_regs.u_core.width1[2]$_SDFF_PP0_/QN        u_rate.plane_tiles1[19]$_DFFE_PP_/D    19
row   weight reads and cost writes                     460       0       198.7      u_regs.u_core.height0[9]$_SDFF_PP0_/QN       u_rate.read_width[7]$_DFFE_PP_/D       11
8     first choice of the next row                                       167.4      u_rate.target_read$_SDFFE_PP0P_/QN           u_choose.g_queue[3].data[38]$_DFF_P_/D 11
===== ================================================ ========= ======= ========== ============================================ ====================================== =====

Every step of the turnaround passes at placement with at least 34.2 ps (cycle 2, the ``W * RW`` rows into ``width_low``), and the work of the row with 24.6 ps (``plane_tiles1`` from the frame width).
The released schedule of 8 cycles therefore stands in the baseline.

After the tree
--------------

The tables of this section were generated by ``scripts/grade_classes.py --stage cts`` from the reports of the runs on ``cts.def`` (``/var/cache/mrfc-hA/timing_cts/tables.rst``).
No setup or hold endpoint fails, so the class table of failing endpoints is empty, and the table of endpoints within 50 ps stands in its place.

===== ====== ================ ============== ============= =============== ============= ============
mode  corner setup worst (ps) setup TNS (ps) setup failing hold worst (ps) hold TNS (ps) hold failing
===== ====== ================ ============== ============= =============== ============= ============
func  SS     8.8              0.0            0             9.4             0.0           0
func  FF     116.8            0.0            0             2.4             0.0           0
shift SS     150.8            0.0            0             9.4             0.0           0
shift FF     468.1            0.0            0             2.4             0.0           0
===== ====== ================ ============== ============= =============== ============= ============

============ ============= ================= ========= ======= ========== ===================== =========================================================
class        start unit    end unit          endpoints failing worst (ps) capture - launch (ps) clock gate
============ ============= ================= ========= ======= ========== ===================== =========================================================
input        axi inputs    u_axi             17        0       8.8
register clk u_quant       u_quant           217       0       13.9       -53.0                 launch behind u_quant.u_read_gate, 53.0 ps late
register clk u_regs.u_core u_quant           235       0       17.6       -63.6                 launch behind u_regs.u_core.u_settings_gate, 63.6 ps late
register clk u_rate        u_rate            14        0       30.1       -47.6
register clk u_axi         u_axi             3         0       33.8       -46.5
input        smp_*         u_gather          1         0       39.0
register clk u_regs.u_core u_rate            5         0       39.4       -44.7                 launch behind u_regs.u_core.u_settings_gate, 44.7 ps late
register clk u_axi         u_fifo0           2         0       46.6       -47.9
output       u_axi         other axi outputs 2         0       48.9       -2.6
============ ============= ================= ========= ======= ========== ===================== =========================================================

=================================== ========== =========================================================== =========================================== ===== ================ ===================== =================================================
class                               worst (ps) start                                                       end                                         depth cell / wire (ps) capture - launch (ps) clock gate
=================================== ========== =========================================================== =========================================== ===== ================ ===================== =================================================
quantizer partial products          13.9       u_quant.recode_recip[1]$_DFF_P_/QN                          u_quant.u_recode.low_product[153]$_DFF_P_/D 17    724 / 6          -53.0                 launch behind u_quant.u_read_gate, 53.0 ps late
rate controller                     30.1       u_rate.weight_width[0]$_DFFE_PP_/QN                         u_rate.width_low[21]$_DFF_P_/D              17    720 / 3          -47.6
AXI master internal                 33.8       u_axi.g_stream_queue[1].u_queue.read_ptr[1]$_SDFFE_PP0P_/QN u_axi.request[1]$_SDFF_PP0_/D               19    702 / 9          -46.5
axi_wready                          8.8        axi_wready                                                  u_axi.hold_write[2]$_SDFFE_PP0P_/D          6     172 / 10
axi_awready                         47.5       axi_awready                                                 u_axi.axi_awvalid$_SDFFE_PP0P_/D            4     155 / 1
sample sideband inputs              77.3       smp_tile_y[6]                                               u_gather.st_sideband$_SDFF_PP0_/D           6     250 / 59
AXI write address outputs (axi_aw*) 48.9       u_axi.axi_awaddr[24]$_SDFFE_PP0P_/QN                        axi_awaddr[24]                              6     153 / 49         -2.6
AXI write data outputs (axi_w*)     59.6       u_axi.axi_wdata[22]$_DFF_P_/QN                              axi_wdata[22]                               2     188 / 1          -5.0                  launch behind u_axi.u_out_gate, 5.0 ps late
pass-through entry (mc_in_*)        56.6       mc_in_data[20]                                              u_pass.station1_data[20]$_DFF_P_/D          3     185 / 4
pass-through exit (mc_out_*)        151.5      u_pass.station2_data[210]$_DFF_P_/QN                        mc_out_data[210]                            2     191 / 10         -0.7                  launch behind u_pass.u_station2_gate, 0.7 ps late
packer                              67.5       u_pack.in_width[3]$_DFF_P_/QN                               u_pack.merge_quad[2][21]$_DFF_P_/D          11    667 / 20         -41.9                 launch behind u_pack.u_in_gate, 41.9 ps late
=================================== ========== =========================================================== =========================================== ===== ================ ===================== =================================================

The rate loop's worst step after the tree is cycle 2 at +30.1 ps, and the work of the row has +35.3 ps.

Clock gate latency
------------------

The figures below are taken from the reports of ``scripts/gate_latency.tcl`` (``/var/cache/mrfc-hA/gate_latency/gate_latency.txt``).
A register's latency is its rising clock arrival midway between early and late, in func mode.
The script follows the tree of ``clk`` down through its buffers from the pin and from every clock gate, and fails unless it reaches every register that the timer clocks by ``clk`` and its register mean equals the mean arrival of the constraints.
It reaches 17,713 registers, 14,859 of them behind the 72 clock gates, none of which is behind another gate, and leaves out the 14 SRAM clock pins.

=================== ====== ============= ============================ ============================ ==================
layout              corner register mean ungated min / mean / max     gated mean less ungated mean over gated registers
=================== ====== ============= ============================ ============================ ==================
after the tree      SS     334.8         328.5 / 336.7 / 368.3        -8.8 to +12.0                -2.3
after the tree      FF     210.8         199.0 / 211.2 / 228.1        -7.0 to +11.6                -0.5
routed              SS     291.8         283.2 / 293.6 / 322.7        -11.3 to +10.7               -2.1
routed              FF     178.0         172.5 / 178.9 / 193.2        -7.9 to +7.7                 -1.1
=================== ====== ============= ============================ ============================ ==================

No gate lies more than 20 ps from the ungated mean at either corner on either layout.
After the tree the latest gates at SS are ``u_fifo1.u_pop_gate`` (+12.0), ``u_fifo0.g_slot[1].u_slot_gate`` (+9.5) and ``u_pack.u_push_gate`` (+9.0), and the earliest ``u_quant.u_field_gate`` (-8.8) and ``u_haar.g_slot[2].u_gate`` (-8.3).
Routed, the latest are ``u_axi.g_capture[3]`` and ``g_capture[4]`` (+10.7, +10.0) and the earliest ``u_quant.g_entry[9]`` and ``g_entry[11]`` (-11.3, -9.4).
The settings gate ``u_regs.u_core.u_settings_gate`` lies at +0.9 ps after the tree and -8.4 ps routed, and the quantizers' stage gates within -4.3 to +1.7 ps after the tree.

The capture minus launch column of the class tables does not measure this balance.
It takes the late launch latency less the early capture latency of the worst path, so it carries the 5% derates on both sides of a 335 ps insertion, about 33 ps at SS, before the reconvergence credit (CRPR) that the path's slack takes back for the common part of the two clock paths.
On the worst quantizer path after the tree (``u_quant.recode_recip[1]`` to ``u_quant.u_recode.low_product[153]``) the column reads -53.0 ps, the launch clock arriving at 355.7 ps late and the capture clock at 302.7 ps early, and CRPR returns 17.1 ps.
The worst paths of the rate controller, the AXI master and the packer read -47.6, -46.5 and -41.9 ps, with 24.1, 10.8 and 17.1 ps of CRPR.
The first look's column was formed in the same way on a tree of about 297 ps, where the derates alone make about 30 ps of its 41 to 53 ps.

Draft fixes against the baseline
--------------------------------

A stage or restructure is kept only for a class that misses by more than 41.7 ps at placement.
The figures are the worst path of each class in func at SS, in ps, from the tables above and from the first look.

=============================== ========== ========= ========== ============================================ =======
class                           first look placement after tree draft fix                                    verdict
=============================== ========== ========= ========== ============================================ =======
quantizer partial products      -142.0     -31.5     +13.9      one pipeline stage in every multiplier       dropped
rate controller                 -99.1      +24.6     +30.1      schedule, and row work in two cycles         dropped
AXI master internal             -90.9      +20.7     +33.8      restructure                                  dropped
AXI inputs (``axi_wready``)     -103.2     +0.6      +8.8       port stage                                   dropped
sample port (``smp_*``)         -59.0      +35.8     +39.0      port stage for the sideband                  dropped
AXI write address outputs       -29.1      -9.4      +48.9      port flops at the pins                       dropped
AXI write data outputs          +37.1      +86.7     +59.6      port flops at the pins                       dropped
pass-through entry              +35.3      +232.7    +56.6      none, station 1 stays fenced                 kept
packer                          -55.4      +68.4     +67.5      restructure                                  dropped
=============================== ========== ========= ========== ============================================ =======

The quantizers' partial products miss by 31.5 ps, within the rule, and pass after the tree.
The ``axi_awaddr`` outputs miss by 9.4 ps with ideal clocks and pass by 48.9 ps once the port delays count from the mean arrival.
The sample port's worst input at placement is ``smp_valid`` (+35.8 ps), and the sideband inputs alone keep +131.9 ps.
The pass-through entry at placement is taken before the tree stage's hold buffers, and its +56.6 ps after the tree is the figure to compare with the first look.
The AXI inputs keep the least margin of any class, ``axi_wready`` +8.8 ps after the tree and +24.4 ps routed, and ``axi_awready`` falls from +158.0 ps at placement to +47.5 ps after the tree and +24.0 ps routed.

Checks seen to fail
-------------------

The stage mode refuses a bad layout with a non-zero exit and no report:

============================================================== ==== =====================================================================
input                                                          exit message
============================================================== ==== =====================================================================
``GRADE_STAGE=cts``, no ``cts.def`` in ``FLOW_BUILD``          1    ``.../faults/nodef/cts.def is missing or empty``
``GRADE_STAGE=cts``, an empty ``cts.def``                      1    ``.../faults/emptydef/cts.def is missing or empty``
``GRADE_STAGE=cts``, ``cts.def`` cut at 2 MB                   1    ``[ERROR ODB-0421] DEF parser returns an error!``
``GRADE_STAGE=route``                                          1    ``unknown stage route, not place, cts or final``
``make grade-timing-cts`` on a folder without ``cts.def``      2    the first message above, then make's error
``gate_latency.tcl`` with no ``cts.def``                       1    ``.../faults/nodef/cts.def is missing or empty``
============================================================== ==== =====================================================================

``scripts/grade_classes.py`` stops with exit 1 on a folder without ``loop_func_SS.json`` (``... is missing``), on an empty ``group_class_quant_func_SS.json`` (``... is not a timing report``), on a summary without its setup line (``... lacks setup or hold``), and on placement reports read without ``--stage place`` (``... launches before its clock arrives, so the clocks are ideal``).

Not checked
-----------

Only SS and FF were timed, and the sign-off command was not run on any stage.
The placement and tree figures rest on parasitics estimated by openroad, which reads the tree about 20 ps later than the layout tool.
The SRAM macros have a typical view only, so every path through them is an estimate.
The tree's figure before its repair is known only from the flow log.
The class tables hold the worst path of each endpoint, so a class can hide a second path to an endpoint of another class.
