Worst paths of the repaired layout
==================================

The paths below are those of the layout that the ECO stage made with a hold margin of 12 ps, from the working tree after commit f94e2d9.
They come from the timing reports of ``signoff run signoff/mrfc.toml --only slack,electrical,clocks --out build/signoff/eco_slack``, which give the five worst paths of each path group in each mode and corner.
Slack is in ps, and the pin times are clock arrivals at the flops.

Setup
-----

===== ========================================= ================================================ ====== ====== =====
rank  start                                     end                                              corner mode   slack
===== ========================================= ================================================ ====== ====== =====
1     ``u_regs.u_core.recip[11]``               ``u_quant.g_step[0].u_step.high_product[39]``    SS     func   43.7
2     ``u_quant.magnitude[99]``                 ``u_quant.g_step[0].u_step.high_product[199]``   SS     func   50.9
3     ``u_regs.u_core.recip[11]``               ``u_quant.g_step[0].u_step.high_product[38]``    SS     func   51.3
4     ``u_quant.magnitude[99]``                 ``u_quant.g_step[0].u_step.high_product[198]``   SS     func   53.3
5     ``u_regs.u_core.recip[19]``               ``u_quant.g_step[1].u_step.low_product[97]``     SS     func   58.0
===== ========================================= ================================================ ====== ====== =====

All five are the product stage of a trial quantizer step, which multiplies a sample magnitude by the step's reciprocal in one cycle.
Each is a long logic cone of 25 to 29 cells, 10 to 14 of them full adders in the carry chain, with about 860 ps of cell delay and little wire.
The launch clock is also late: the reciprocal and magnitude registers sit behind their clock gates and are clocked at 306 to 311 ps, while the product registers are clocked at 263 to 265 ps.
That costs about 45 ps, as much as the slack that is left.
The worst path outside the quantizer in either mode at SS is a 1 ns bound from ``rst_n`` at +289.4 ps, and the worst port path is ``axi_wready`` into ``u_axi`` at +192 ps (TT) and +240 ps (FF).
Shift mode has no setup path under +289 ps.

Hold
----

===== ========================================= ================================================ ====== =========== =====
rank  start                                     end                                              corner mode        slack
===== ========================================= ================================================ ====== =========== =====
1     ``u_quant.g_entry[6].data[76]``           ``u_quant.g_entry[8].data[65]``                  FF     func, shift 9.1
2     ``u_quant.g_entry[6].data[104]``          ``u_quant.g_entry[8].data[104]``                 FF     func, shift 9.4
3     ``u_quant.g_entry[10].data[82]``          ``u_quant.g_entry[8].data[170]``                 FF     func, shift 10.0
4     ``u_fifo0.g_slot[3].addr[2]``             ``u_fifo0.macro_write[1]``                       FF     func, shift 10.1
5     ``u_pack.code_bits[132]``                 ``u_fifo0.g_slot[2].data[140]``                  FF     func, shift 10.1
===== ========================================= ================================================ ====== =========== =====

All five end on a scan input (SI), so each is a link of a scan chain, and hold does not depend on the mode.
Each is limited by clock skew between two gated branches of the clk tree, not by logic or wire.
The capture flop is clocked 33 to 46 ps after the launch flop, and reconvergence credit gives back 6 to 17 ps of that.
Paths 1 to 4 already carry one hold buffer from the ECO stage (HB1xp67, or HB4xp67 on path 4), and path 5 is a direct link from QN to SI.
The flow's own extraction reads these links at +12.4 to +12.8 ps, and the flow's timer gives sign-off's figures once it reads the sign-off command's parasitics, so the difference lies in the extraction.

The worst hold path at SS is shift mode at +18.8 ps, on the tree of ``scan_en``.
In the fclk group the five worst hold paths at FF are also scan links inside ``u_regs``, from +11.2 ps.
