Testbench throughput: pool depth and warm-up
============================================

Slice testbench through ``signoff run signoff/lbs_slice.toml --only lock,design,bench``.

The first bench runs on the full RTL gave 915 permille on the workload run and 463 on the periodic pattern, against a goal of
990. Two causes were found and fixed, and a third reading was an artefact of the bench.

.. list-table::
   :header-rows: 1

   * - change
     - workload
     - periodic
     - random
   * - first RTL, three entries, entry freed after its second beat left
     - 915
     - 463
     - 904
   * - entry freed when its cell is chosen (1715411)
     - 978
     - 833
     - 967
   * - four entries (1715411), warm-up of 2,000 cycles instead of 300 (3912f90)
     - 1000
     - 1000
     - 966

Freeing an entry only after its second beat left kept the pool close to a FIFO at full load. The reference model showed the
same figures with its ``pool_hold=2`` variant. Once a cell may be chosen only after its second beat (review case C2), a
three-entry pool leaves a choice of two cells, so the pool has four entries. The last step was the bench's: after 300
cycles the queues and windows were still filling. The reference model gives 97.75% and 69.4% with the same short warm-up
and 100% for both once warmed up for 1,000 slots.

The random-destination figure is reported and not bound, since the window limits the middle stage at 4W cells per output.
