Reorder placement: injection and event pins moved to their bands
================================================================

Level ``lbs_reorder``, flow through global placement at 943 ps, SS corner, commit c7d228e.

With the injection and event pins of all four outputs on the south edge, the placed reorder unit missed by 0.1 ps: the
injection inputs of output 0, in the north band, crossed the whole 244 um height to their registers, and the credit outputs
had too little time left on the south edge. Each output's ``inject_arm``, ``inject_disarm``, ``inject_pending`` and
``event_parity`` pins now stand on the west edge inside that output's band, and the credit outputs keep 315 ps inside the
partition (an output budget of 600 ps, the rest being the south strip's wire and station).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS at SS (ps)
     - -0.1
     - +33.9
   * - TNS (ps)
     - below zero
     - 0
   * - placed utilisation
     - 56.0%
     - 56.1%

The placed reorder unit holds 39,936 cells without taps, close to the 40,000 of its limits file.
