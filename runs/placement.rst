First placement on the designed floorplan
=========================================

The flow was taken through detailed placement on the floorplan of the specification (FIFO field of two rows of four macros around channels A and B, the cost SRAMs in two facing pairs in the south region, the size maps at the west end of the north band), first at 6 trial steps and then at 4.
Timing is read at the slow corner with the flow's constraints (func mode with scan_en free), 5% OCV, 10% on the SRAMs' typical views and 30 ps of setup uncertainty.

======== ========= ======================= ============= ============ ===========
N_STEPS  commit    die (um)                utilization   WNS (ps)     TNS (ps)
======== ========= ======================= ============= ============ ===========
6        30701e1   212.490 x 297.540       51.99%        -14.8        -21.7
4        eb2dde3   205.254 x 287.280       52.02%        +8.7         0
======== ========= ======================= ============= ============ ===========

At 6 steps the five worst paths all ended in the quantizers' partial-product registers, from the magnitude register or from the reciprocal copies in the register block, for example::

   u_quant.magnitude[125] -> g_step[4].u_step.low_product[131]   -14.8 ps
   u_regs.u_core.recip[57] -> g_step[3].u_step.low_product[10]     -6.3 ps

Synthesis was then set to build for a late cell derate of 1.10, 5% above the layout's, which had moved an earlier build from about -49 ps to -7 ps.
With 4 steps the bank is a third smaller and its fan-out from the reciprocal registers shorter, and placement met timing with 8.7 ps to spare.
The SLVT share was 7.9% after placement.

Scan was swapped and stitched into eight chains (seven of about 2,530 flops on clk, one of 919 on fclk), and the floorplan check passed on the placed design.
Nothing was routed in these runs.

Placement by unit
-----------------

``runs/units.png`` (``make picture-units``) shows the release layout, that of commit c694e0e, with the cells of each unit in their own colour and the SRAM macros outlined and named.
The placement follows the data flow from the southwest to the north edge.
The gatherer sits beside the sample pins, the Haar stage runs along the south edge, the quantizer bank fills the south region around the cost SRAMs, and the chooser lies along its northeast side.
The packer rises into channel A and the strip between columns c1 and c2 and reaches the north band, each FIFO's logic stays mostly in its own channel, the AXI master's beat registers sit under its pins and the pass-through stations stay inside their fences at the north and south edges.
The rate controller lies east of the cost SRAMs rather than between them, toward the register block that holds the core copies of the frame settings.
Hold buffers and other repair cells, in grey, are spread over the south region and the channels.
The picture of the layout of a30325e showed the same arrangement.
