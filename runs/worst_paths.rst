Worst paths of the release layout
=================================

The paths below are those of the release layout, which commit c694e0e builds (final DEF sha256 58f86139...).
They come from the timing reports of the whole sign-off run in a clean clone of that commit (runs/release.rst), which give the five worst paths of each path group in each mode and corner.
Slack is in ps, and the clock arrivals are those at the flops' clock pins.

Setup
-----

===== ========================================= ================================================ ====== ====== =====
rank  start                                     end                                              corner mode   slack
===== ========================================= ================================================ ====== ====== =====
1     ``u_regs.u_core.recip[36]``               ``u_quant.g_step[2].u_step.low_product[175]``    SS     func   29.9
2     ``u_quant.magnitude[44]``                 ``u_quant.g_step[1].u_step.high_product[99]``    SS     func   32.5
3     ``u_quant.magnitude[92]``                 ``u_quant.g_step[0].u_step.low_product[97]``     SS     func   36.9
4     ``u_regs.u_core.recip[37]``               ``u_quant.g_step[2].u_step.low_product[164]``    SS     func   37.6
5     ``u_quant.magnitude[92]``                 ``u_quant.g_step[0].u_step.low_product[98]``     SS     func   38.3
===== ========================================= ================================================ ====== ====== =====

All five are the partial-product stage of a trial quantizer, which multiplies a sample magnitude by the step's reciprocal in one cycle.
The worst path has 49 cells, 13 of them full adders of the carry chain, and about 880 ps of data path.
Its launch flop is behind the register block's settings gate and is clocked at 318 ps, while the product register is clocked at 271 ps, so the clock costs 46 ps, more than the slack that is left.
Paths 2, 3 and 5 launch from the magnitude register, clocked at 322 to 327 ps through the bank's first stage gate.
The worst path outside the quantizer in either mode at SS is the 1 ns bound from ``rst_n`` at +477 ps, and shift mode has no setup path under +381 ps.

Hold
----

===== ========================================= ================================================ ====== =========== =====
rank  start                                     end                                              corner mode        slack
===== ========================================= ================================================ ====== =========== =====
1     ``u_pack.merge_quad[1][34]``              ``u_fifo0.g_slot[2].data[54]``                   FF     func, shift 9.4
2     ``u_pack.merge_quad[1][22]``              ``u_fifo0.g_slot[2].data[33]``                   FF     func, shift 9.8
3     ``u_haar.grp_coef[191]``                  ``u_quant.negative[15]``                         FF     func, shift 10.3
4     ``u_quant.g_entry[4].data[18]``           ``u_quant.g_entry[11].data[18]``                 FF     func, shift 10.3
5     ``u_quant.g_entry[7].data[89]``           ``u_quant.g_entry[11].data[89]``                 FF     func, shift 10.3
===== ========================================= ================================================ ====== =========== =====

Paths 1, 2, 4 and 5 end on a scan input (SI) and are links of a scan chain, so hold does not depend on the mode.
Each is limited by clock skew between two gated branches of the clk tree, not by logic or wire.
On the worst one the capture flop is clocked 42 ps after the launch flop (219 against 177 ps), and reconvergence credit gives back 12 ps of that.
Path 3 is a functional path from the Haar stage into the quantizer's sign register, whose capture flop sits behind the bank's first stage gate.
The worst hold path at SS is +15.7 ps, in both modes.
