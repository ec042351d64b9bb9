Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. A second set of cases
came from a later reading of the plan and the requirements. Each row gives the failing case, its severity, the fix that the design
now carries (or why there is none), and the test or run that covers it. Bench runs are named by their ``+test=`` argument in
``design.json``. A run named here that is listed as a miss in ``runs/README.rst`` or ``signoff/pending`` does not yet cover its row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every input sends its n-th cell to output (i + n) mod 4 from the same slot. With a FIFO at ingress all sixteen flows meet
       one queue per tile and the slice delivers one cell per slot.
     - high
     - Pool of three cells per port. In each slot the port sends the oldest eligible cell of the flow whose queue in that slot's
       tile reports the lowest occupancy.
     - bench ``workload``, ``periodic`` and ``random``; reference model throughput tests
   * - R2
     - A double error in the stored source port or sequence number discards the cell, the reorder unit waits for it forever, and
       the flow, then port 0 and configuration, stop.
     - high
     - Source port and sequence number are stored twice as (12,7) words. One bad copy is corrected from the other, and the cell
       leaves with ``err`` set.
     - bench ``errors`` (double error in each metadata copy, flow continues in order)
   * - R3
     - Ready is cleared by a late reset stage, so beats are taken while the logic is in reset. A reset between the two beats of a
       cell turns the held second beat into the first beat of the next cell.
     - medium
     - The first reset stage clears every ``ig<p>_ready``. A cut cell is discarded whole. A last beat where a first is expected is
       discarded and counted as a framing error.
     - bench ``reset``; four-state Icarus run after reset
   * - R4
     - Three configuration reads arrive while ``eg0_ready`` is low, and responses overflow the merge buffer.
     - medium
     - One request at a time. The egress 0 merge returns a response credit, and further configuration cells wait at ingress
       port 0.
     - bench ``config`` (``eg0_ready`` low across several requests)
   * - R5
     - ``QUEUE_LIMIT`` written to 0 holds every data cell, port 0 fills, and the corrective write can no longer arrive.
     - medium
     - Values 1 to 64 only. Other values are refused with status 2 and the old value stays.
     - bench ``config`` (writes of 0, 1, 64 and 65 during traffic)
   * - R6
     - A cell with sideband bit 2 on ports 1 to 3 hangs the port or is dropped.
     - medium
     - On ports 1 to 3 bit 2 is an ordinary data bit.
     - bench ``gaps``
   * - R7
     - A 2.0% top share of static IR drop does not close over the tile SRAM rows, about 1.5 W/mm\ :sup:`2`.
     - medium
     - 2.5% at the top and 0.5% in each partition, with the densest M8 straps over the SRAM rows.
     - ``signoff run`` check ``ir`` at every level, fed at the bump sites
   * - R8
     - The reorder partition's 52% does not close at 120 um, its cells being 54% there.
     - medium
     - Partition outlines are derived from the first synthesis at the starting utilizations.
     - floorplan check script on the placed partitions (``make check-floorplan``)
   * - R9
     - Tile feedthroughs can't use M5 over the SRAM rows, so about 1,200 of the 1,734 cross on M6 alone, which SRAM pin escape also
       uses.
     - medium
     - The bus plan reserves about 1,200 M6 tracks over the rows, and logic bands above and below each row split the pin escape.
     - tile global-route congestion map; track table in ``doc/floorplan.rst`` and the lanes' M6 share in ``doc/bus_plan.rst``; the tile's detailed route with no marker and its
       sign-off checks ``routing``, ``drc`` and ``lvs`` (``runs/partition_layout.rst``)
   * - R10
     - The 470 ps egress output delay seems to leave no room for clock insertion.
     - high as raised
     - No change. Port budgets count from the mean clock arrival at the registers, so insertion cancels while the top's flops are
       balanced to the partitions' insertion delay. This stays a requirement on the clock plan.
     - ``signoff run`` checks ``sdc`` and ``clocks`` at the top; flat timing script at both corners
   * - R11
     - The top's datapath alone uses most of its 17,000-cell estimate.
     - low
     - The port register is the pool's entry. The estimate is corrected from the first synthesis.
     - first synthesis cell count per level (README)
   * - R12
     - One back-pressured egress stops all four ingress ports behind a FIFO.
     - low
     - The pool lets other flows pass while it has room. A pool full of held cells still blocks its port, as the specification
       states.
     - bench ``holds`` (each ``eg<p>_ready`` held low in turn)
   * - R13
     - The single-flow rate of W/16 does not follow from the plan's own round trip of up to 28 cycles.
     - low
     - The rate is min(1, 2W/RTT) with RTT measured.
     - bench ``single``; latency testbench
   * - C1
     - Inputs 1 to 3 keep about nine cells in queue 0 of every tile. Input 0 holds one cell for output 0 among cells for outputs 1
       and 2, whose queues stay near empty. The lowest-occupancy rule passes that cell over in every slot without limit, though it
       is neither window- nor limit-held.
     - high
     - A cell passed over while eligible in 16 slots goes first whenever it is not held, the oldest such cell first.
     - bench ``holds`` (starvation case); reference model starvation test
   * - C2
     - The packet processor pauses after the first beat of a cell. The plan stamps and sends the cell from the first beat alone,
       so the tile writes a word with a stale second half and valid ECC.
     - high
     - A cell is eligible only once its last beat is captured. Ingress to SRAM write becomes 8 cycles at most, which meets the
       bound.
     - bench ``gaps``; latency testbench
   * - C3
     - A data cell from port 1 with sideband bit 2 set leaves on egress 0 and can't be told from a configuration response.
     - medium
     - New output ``eg0_config``, high on both beats of a response and low for every data cell, timed as the other egress outputs.
     - bench ``gaps`` and ``config``
   * - C4
     - Reset falls after the traffic manager took the first beat of an egress cell. The next cell's first beat can be paired with
       the stale one.
     - medium
     - The link rule is stated for both directions: a beat with ``last`` low always starts a new cell, and the receiver discards
       an unfinished one.
     - bench ``reset`` (egress monitor kept running through reset)
   * - C5
     - With C2's fix, one entry of a three-cell pool is always taking the beats of the next cell when the port chooses, so the
       choice is between two cells and the periodic pattern reaches 86% in the reference model.
     - high
     - The pool has four entries, and an entry takes a new first beat from the cycle after its cell is chosen.
     - bench ``periodic`` (1000 permille) and ``workload``; reference model ``test_periodic_throughput``
