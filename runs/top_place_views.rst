Top placement with partition views from before the clock tree
=============================================================

Level ``lbs_slice``, flow through global placement at 943 ps, SS corner, run stopped after the placement stage.

The first top placement reported WNS -1,690 ps and TNS -3,250 ns. The worst path ran from the second crossbar's slot
register to ``u_reorder/rx[588]``, and its required time carried a "macro clock tree delay" of -1,344 ps:

::

    915.00 ^ u_reorder/clk (lbs_reorder)
   -1344.18 -429.18   macro clock tree delay
     -99.71 -528.89   library setup time

The partition views had been written from the placed partitions, whose clock net is not yet buffered, so the timing model
counted the delay of one unbuffered net to about 10,000 clock pins as the block's insertion delay. Every path into a
partition failed by that much, so the figure says nothing about the design. The same path also showed slews of 350 to 530 ps
on the crossbar's wires: the 12 um channel east of tile 3 had no rows after the macro halos, so ``u_xbar_out`` was placed
away from it.

Fix: views written from the placed partitions with ideal clocks, and rows (and a region) for the crossbar in its channel.
The figures of the next run are in the table of runs.
