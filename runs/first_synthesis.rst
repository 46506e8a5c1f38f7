First synthesis and the number of trial steps
=============================================

The first synthesis of the complete RTL was made at ``N_STEPS = 6``, as the plan asks, with the func constraints at the slow corner (RTL of commit 7a604d2, the first with every unit).
It gave 97,913 cells, of which 97,089 are logic cells without buffers and ties, and 19,886 registers.
The same RTL was then synthesized at 4, 5 and 8 steps to find the count nearest the planned 50,000 cells.

======= ============ =========== ==================================
N_STEPS logic cells  all cells   synthesis estimate at 1000 ps
======= ============ =========== ==================================
4       82,898       83,445      met by 1 ps
5       89,587       90,137      missed by 71 ps
6       97,089       97,913      missed by 28 ps
8       110,775      112,183     missed by 42 ps
======= ============ =========== ==================================

Every allowed value lies well above 50,000 cells.
``N_STEPS = 4`` is the nearest and was set in ``mrfc_pkg``.
No logic was added or removed to move the count.

Cells per unit
--------------

=========== =========== ===========
unit        6 steps     4 steps
=========== =========== ===========
u_quant     51,937      38,888
u_rate      12,020      11,511
u_pack      6,859       6,841
u_axi       6,259       6,072
u_regs      4,684       4,488
u_haar      4,144       4,150
u_fifo0     3,471       3,472
u_fifo1     3,472       3,467
u_gather    1,548       1,553
u_choose    1,512       1,408
u_pass      1,110       1,110
u_map       24          24
=========== =========== ===========

The quantizer bank dominates.
Each trial quantizer holds 16 coefficient multipliers of 11 by 17 bits, split over two pipeline stages, and the bank has one more quantizer that codes the chosen step again.
The write side (packer, FIFO channels and AXI master) is about 20,000 cells, mostly the 256-bit skid, beat and accumulator registers.

The planned 50,000 cells came from an estimate that the plan itself calls a first estimate.
The specification's limit file plans 100,000 cells, which the 4-step netlist meets with margin.
