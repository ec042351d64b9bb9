Own checks
==========

Sign-off judges each level alone. Three scripts of the project cover what it leaves out: the scan shift through every chain,
flat timing of the slice across its partitions, and the targets of the specification that sign-off does not measure. Each
prints its progress, ends with a line that starts with ``PASS`` or ``FAIL``, and exits with 1 on a miss or on an input that
it can't read. ``tests/checks/run.sh`` feeds each script bad inputs and expects it to fail.

Scan shift
----------

``flow/checks/scan_shift.py`` simulates scan shift on a level's netlist: the tile's and the reorder unit's own, and the top
flat over the four tiles and the reorder unit. It first traces every chain from its ``scan_in`` port through the ``SI`` pins
of the ``SDFH`` flops, port buffers, hold buffers, inverters, the lockup latches between the top's clock regions (``D`` to
``Q``) and the gate that holds ``scan_out`` low outside shift (``A`` to ``Y``) to its ``scan_out`` port, and fails on a chain that is cut,
branches, ends on the wrong port or inverts, on a scan flop that is on no chain and on any flop without scan. It then builds
the cell models from the kit's Liberty with yosys ``read_liberty`` (the clock gates' models are written by the script, since
``read_liberty`` can't model a statetable), simulates the netlist with Verilator with ``scan_en`` high and shifts a random
pattern into every ``scan_in`` at once. Each ``scan_out`` must repeat its ``scan_in`` exactly the traced chain length later,
for every bit from the first that can arrive. The chain lengths are printed in a table.

You run it on sign-off's final netlists (``build/signoff/<level>/layout/final.v``) or on netlists written from
``3_place.odb``::

   python3 flow/checks/scan_shift.py --level lbs_tile
   python3 flow/checks/scan_shift.py --level lbs_slice --source placed

``--netlist MODULE=PATH`` replaces one netlist. Build files go to ``build/checks/scan/<level>/``. The top flat takes about
six minutes, most of it in the Verilator build.

Flat timing
-----------

``flow/checks/flat_timing.sh`` times the slice flat at one corner in one OpenSTA session (``flow/checks/flat_timing.tcl``).
It reads the three levels' netlists, links ``lbs_slice`` over the partitions' netlists, reads the top's parasitics and each
partition's under its instance (``read_spef -path`` for ``u_tile0`` to ``u_tile3`` and ``u_reorder``), then the top's
``constraints/lbs_slice/func.sdc`` with ``scan_en`` held low. The SRAMs get the 10% derates of the partitions' own
constraints, which are not read. Clocks are propagated when the netlists hold a clock tree. The script reports setup and hold
WNS and TNS and the worst path through each partition's boundary, and fails when a driver lacks parasitics, when setup misses
at SS or when hold misses at either corner. OpenSTA is used rather than openroad, because openroad flattens the hierarchy
that ``read_spef -path`` needs.

::

   flow/checks/flat_timing.sh --corner SS
   flow/checks/flat_timing.sh --corner FF --source placed

The default inputs are sign-off's ``layout/final.v`` and ``parasitics/<corner>.spef`` of each level. With
``--source placed`` the wrapper writes each level's netlist and estimated parasitics from ``3_place.odb`` and keeps the clock
ideal. Those estimates only exercise the script before the levels are routed. Reports go to
``build/checks/timing/<source>/<corner>/``. One corner of the placed slice takes about two minutes.

``--build DIR`` reads the levels from another build folder. With ``--groups`` the session also sources
``flow/checks/port_groups.tcl`` before its verdict. That script reads the ``-max`` budgets of each partition's functional
constraints, and writes ``port_groups.tsv`` with the worst setup and hold path through every port group (on the worst
instance of the partition) and every long bus of the top, the mean clock arrival at each partition's flops, and a JSON
report of each of those paths under ``port_groups/``. A group whose pins match nothing stops the session.
``make port-timing`` runs both corners into ``build/checks/port_timing/``, which takes four to six minutes a corner, and
``flow/checks/bus_plan.py`` and ``flow/checks/partition_budgets.py`` read the result.

The session reads the kit's NLDM Liberty of the corner (AO, INVBUF, OA, SEQ and SIMPLE in LVT, RVT and SLVT) and the SRAM
views. Sign-off reads the same files, except that it reads copies of the SEQ libraries in which the clock gates' arcs have
no ``when`` condition. On the routed build of e7ecca2, a run at SS with sign-off's copies gave the same WNS, TNS and port
groups.

Targets
-------

``flow/checks/targets.py`` checks the targets that sign-off does not measure. Each figure comes from an openroad session on the
level's database.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - measured on
     - limit
   * - starting utilisation of each partition
     - standard-cell and SRAM area over the core area, on ``2_1_floorplan.odb``, as the outlines were derived
     - 47% for the tile and 52% for the reorder unit, within 5 points
   * - SLVT share of each level
     - cells and cell area of the level's own cells, on its newest database
     - at most 25% of each
   * - clock skew of each level
     - ``report_clock_skew`` at SS and FF without the uncertainty, on the newest clock tree database
     - 5% of the period (47 ps)
   * - insertion delay of each level
     - minimum, mean and maximum clock latency of the registers, as the constraints measure it
     - reported
   * - registers of each partition against the top's
     - partition clock pin arrival at the top plus the partition's mean, against the top's mean
     - 5% of the period (47 ps)
   * - latency bounds
     - ``tests/latency/results.rst``
     - ingress to SRAM write 8 cycles, SRAM read to reorder write 10, release to credit 5, descriptor exactly 2, each on the
       RTL and on the final netlists, and no RTL commit since the results were written

A clock tree database (``6_final``, ``5_route``, ``4_cts`` or ``4_1_cts``) counts only if it is newer than the level's
``3_place.odb``. The SRAMs are clocked early on purpose, so the skew includes them. Parasitics come from sign-off's SPEF on
``6_final.odb`` and are otherwise estimated from placement with clock wires on M5, as the flow does.

::

   python3 flow/checks/targets.py
   python3 flow/checks/targets.py --only clocks --corner SS

Bad inputs
----------

``bash tests/checks/run.sh`` runs these cases, or only some with the group names ``scan``, ``timing``, ``targets``,
``four_state``, ``latency``, ``plans`` and ``handoff``. The ``latency`` group reads the final netlists from ``build/``, or from the
build folder that ``LATENCY_NETLISTS`` names, and takes about five minutes. The ``plans`` group reads the routed build in
``ROUTED_BUILD`` (``build`` by default) and the port timing of ``make port-timing``, and first writes both documents from
them into the test folder.
The group ``handoff`` feeds ``make handoff`` its bad inputs, which :doc:`handoff` describes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - expected failure
   * - tile netlist with one scan flop's ``SE`` tied low
     - the chain's bits come out wrong in simulation, although the trace passes
   * - tile netlist with one scan flop's ``SI`` tied low
     - the chain is cut after the flop before it
   * - no netlist
     - the netlist is missing
   * - no SPEF for the reorder unit
     - the SPEF is missing
   * - reorder SPEF cut after 2,000 nets
     - drivers without parasitics
   * - latency results with an ingress latency of 9 cycles
     - the ingress bound of 8 is missed
   * - no latency results, no clock tree database
     - the input is missing
   * - reorder netlist with the D input of output 0's release register tied low
     - the gate-level latency run fails, while the RTL run passes
   * - gate-level latency log with one ingress latency a cycle above the RTL's, within the bound
     - the latency table fails on the difference
   * - reorder netlist without the release register's name, no reorder netlist
     - the probe or the netlist is missing
   * - routed top whose tiles' ``occupancy`` pins are disconnected (bus plan)
     - the occupancy bus has no net
   * - placed top in place of the routed one (bus plan)
     - the bus nets have no routed wire
   * - no port timing (bus plan), no FF port timing (partition budgets)
     - the port groups are missing
   * - port groups without their path reports (partition budgets)
     - the path report is missing

Last results
------------

The partitions were rebuilt from the RTL freeze on 22 December (tile flow 58c6bb2, reorder unit flow 620dfe9) and signed
off again on 23 December on the same GDS. The top was routed to convergence on flow e7ecca2 on their views and signed off in
pieces, and ``make check-own`` then ran on sign-off's outputs. The rows name the databases they read.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - check
     - result
     - inputs
   * - scan shift, tile
     - pass: 2 chains of 835 and 836 flops shift 1,036 cycles
     - sign-off's final netlist of the routed tile
   * - scan shift, reorder unit
     - pass: 4 chains of 2,659 and 2,660 flops shift 2,860 cycles
     - sign-off's final netlist of the routed reorder unit
   * - scan shift, top flat
     - pass: 16 chains of 835 to 3,289 flops (30,476 in all) shift 3,489 cycles, through the ``scan_out``
       gates (the top has no lockup latch)
     - sign-off's final netlists of all three levels
   * - flat timing, SS
     - fail: setup WNS -221.2 ps (the configuration unit's reset copy), hold WNS -135.9 ps (inside the reorder unit).
       Across the partition pins: ``eg0_ready`` into the reorder unit's egress registers -133.6 ps, tile 3's occupancy
       into ingress 0 -95.5 ps, tile 2's occupancy into ingress 3 -42.2 ps, tile 2's scan input hold -33.0 ps. 742 of the
       drivers have no parasitics or only some; their cause was not traced
     - sign-off's final netlists and SPEF of all three levels
   * - flat timing, FF
     - fail: setup WNS +31.0 ps, hold WNS -121.9 ps. Across the partition pins: the second crossbar's lane into tile 0's
       write lane -42.2 ps, the tiles' scan inputs -21.9 to -26.4 ps, the reorder unit's scan input -4.5 ps
     - as above
   * - targets
     - fail: 18 of 43 items, listed below
     - every level's ``2_1_floorplan`` and ``6_final``
   * - four-state simulation
     - pass: all 545 control output bits are known in every cycle from 15 to 59 (from cycle 3 on)
     - sign-off's final netlists of all three levels
   * - bad inputs of the bus plan and the partition budgets (``tests/checks/run.sh plans``)
     - pass: both documents are written from the routed build, and all five bad inputs fail as they must
     - the routed databases of e7ecca2, 58c6bb2 and 620dfe9 and their port timing at SS and FF

The targets that failed are these:

* The skew on the final databases at SS and FF: tile 242.0 and 200.7 ps (setup and hold, SS), reorder unit 356.6 and
  275.4 ps, top 652.2 and 647.2 ps (at FF: 172.5 and 162.4, 225.8 and 196.2, 376.9 and 382.6 ps). The worst pairs end on
  clock gates' and SRAMs' clock pins, and at the top on the partitions' clock pins, which the trunk reaches early by
  design; the script does not leave those out.
* The partitions' registers against the top's at SS: tiles +83.6 to +108.0 ps, reorder unit +62.7 ps (limit 47 ps); at FF
  tile 2 +48.5 ps, the others within 47 ps.

The starting utilisations pass: 48.0% for the tile and 54.5% for the reorder unit, cells (with their scan flops) and SRAMs
over the core at the floorplan. SLVT stands at 13.1% of the tile's cells (10.8% of its area), 3.9% of the reorder unit's
(3.7%) and 6.3% of the top's (5.1%).

Four-state simulation
---------------------

``flow/checks/four_state.py`` simulates the whole slice with Icarus Verilog from power-up through reset and checks that no
control output is unknown (X or Z) once reset has acted. Icarus can't read ``lbs_pkg``, whose constants are unpacked arrays,
so the script simulates the synthesized netlists instead: the top's ``1_2_yosys.v``, in which the partitions are black boxes,
with the tile's and the reorder unit's own ``1_2_yosys.v``. Every register in them starts unknown, as in silicon.

The cell models are built from the kit's Liberty with yosys ``read_liberty`` and ``write_verilog``, as for the scan shift. The
clock gate is written by the script as a latch that takes ``ENA | SE`` while ``CLK`` is low, with ``GCLK`` the latch ANDed with
``CLK``. Icarus reads the SRAM models in ``rtl/macros`` as they are, so no copy of them is kept.

The testbench ``tests/four_state/lbs_slice_four_state_tb.sv`` runs the clock at 943 ps and holds every input idle: each
``ig<p>_valid`` and ``ig<p>_last`` low with zero data and sideband, each ``eg<p>_ready`` high, ``scan_en`` low with zero
``scan_in``, and ``desc_in`` zero. ``rst_n`` is low for the first 10 rising edges (cycles 0 to 9) and high for the next 50.
The outputs of each cycle are recorded 400 ps after its rising edge. From the fifth cycle after the first edge with ``rst_n``
high (cycle 15) to the last (cycle 59), every bit of these outputs must be 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - output
     - bits
     - note
   * - ``ig0_ready`` to ``ig3_ready``
     - 4
     -
   * - ``eg<p>_valid``, ``eg<p>_last``, ``eg<p>_err``
     - 12
     - all four egress ports
   * - ``eg0_config``
     - 1
     -
   * - ``desc_out``
     - 512
     - the bus has no valid bit, so every bit is checked
   * - ``scan_out``
     - 16
     - tied low before scan stitching

Each unknown output is listed with the cycles in which it is unknown, and the bits of a bus that fail in the same cycles are
listed together. The clock gate model also reports every rising edge at which its enable is unknown. A gate with an unknown
enable in a checked cycle fails the run too, because the flop models take a rise from 0 to X as a clock edge and would then
load known values that the silicon need not load.

::

   python3 flow/checks/four_state.py
   python3 flow/checks/four_state.py --netlist lbs_tile=build/signoff/lbs_tile/layout/final.v

``--netlist MODULE=PATH`` replaces one level's netlist and ``--settle`` moves the first checked cycle. Build files go to
``build/checks/four_state/``, with the recorded outputs in ``outputs.log``. A run takes about 40 seconds, of which about 20
are spent compiling.

``bash tests/checks/run.sh four_state`` runs the unbroken netlists and these bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - expected failure
   * - top netlist in which ``u_egress_merge.eg_config`` has lost its reset (the reset pin of the gate that feeds its D
       input is tied to its value out of reset)
     - ``eg0_config`` is unknown in cycles 15 to 59, since the register only loads with a cell
   * - top netlist in which the enable pin of the clock gate ``u_config.g_counter[0].u_gate.u_icg`` is left open
     - that gate's enable is unknown in cycles 15 to 59, although every output stays known
   * - no reorder netlist
     - the netlist is missing

The last run read the top's netlist of 17:35 and the partitions' of 12:38 and 12:39 (117,920 cells flat, 376 clock gates).
It passed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - result
   * - control output bits checked in cycles 15 to 59
     - 545, all known
   * - first cycle from which every control output stays known
     - 3, while ``rst_n`` is still low
   * - last cycle with a clock gate enable unknown
     - 3
   * - bad inputs
     - all three fail as they must, and the unbroken netlists pass

The same run with the tile's stitched netlist from sign-off (``build/signoff/lbs_tile/layout/final.v`` of 17:46, given with
``--netlist``) fails. Chain 1 of every tile ends on ``u_read.payload[13]``, a data register without reset that loads only
with a cell read from the SRAMs, so ``scan_out[1]``, ``scan_out[3]``, ``scan_out[5]`` and ``scan_out[7]`` are unknown in
cycles 15 to 59. Chain 0 ends on ``u_input.first_data[3]``, which has no reset either but loads the idle write lane in every
slot, so it is known. Until the stitching ends each chain on a flop that is known after reset, the check fails on the final
netlists.

The run has these limits:

* The inputs stay idle, so it shows that reset reaches every register that the control outputs see while no cell moves.
  Registers that only a cell reaches, such as the pool data, are not exercised.
* ``scan_out`` is tied low in the synthesized netlists, because the chains are stitched later in the flow, so its check is
  trivial there. On a stitched netlist the last flop of each chain drives its ``scan_out``, and that flop may have no reset.
* The SRAM models take an unknown chip enable as no access. Every SRAM's enable is unknown in cycles 0 to 3 and low from
  then on, and the SRAM outputs and contents start unknown anyway, so this hides nothing here. With traffic it could.
* The gate models come from Liberty functions, which can turn a known result unknown (an XOR of an unknown with itself,
  for example). Such pessimism can only add misses, and none were reported.
