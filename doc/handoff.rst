Hand-off
========

Chip integration receives Tonbridge-LBS as three levels: the slice top ``lbs_slice`` and its two hardened partitions, the
intermediate tile ``lbs_tile`` (four copies) and the reorder unit ``lbs_reorder``. You collect the package with
``make handoff``. It copies the layout, the final netlist, the parasitics and the constraints of every level, and the abstract
and timing views of each partition, from one build folder into ``build/handoff/``, and writes a manifest. It starts no flow
and no sign-off run. A missing file stops it with the file's name and the make target that builds it.

Contents
--------

Every file is named after its level and lies in the level's folder of the package.

.. list-table::
   :header-rows: 1
   :widths: 26 14 32 28

   * - file
     - levels
     - taken from
     - made by
   * - ``LEVEL.gds``
     - all three
     - ``build/LEVEL/results/asap7/LEVEL/base/6_final.gds``
     - the flow's GDS merge (``6_1_merge.log``)
   * - ``LEVEL.v``
     - all three
     - ``6_final.v`` in the same folder
     - the flow's final report (``6_report.log``)
   * - ``LEVEL.lef``
     - partitions
     - ``LEVEL.lef`` in the same folder
     - ``make abstract-LEVEL``, last written in the fast session (``build/LEVEL/reports/abstract_fast.log``)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - partitions
     - the same folder
     - ``make abstract-LEVEL``, one session a corner (``abstract_CORNER.log``)
   * - ``LEVEL_clock.txt``
     - partitions
     - the same folder
     - the slow session (``abstract_slow.log``)
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - all three
     - ``build/signoff/LEVEL/parasitics/CORNER.spef``
     - the level's sign-off run
   * - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift``
     - all three
     - ``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``
     - the level's sign-off run
   * - ``manifest.json`` and ``SHA256SUMS``
     - the package
     - 
     - ``flow/scripts/handoff.py``

``LEVEL_clock.txt`` gives the partition's mean clock arrival at its registers at SS, to which the top balances its own
tree. The top's GDS holds the full layouts of the four tiles and the reorder unit, so you can stream the slice from it alone. The
SRAMs are the kit's ``fakeram`` abstracts, which have no layout, so their cells are empty in every GDS. Their timing models are
typical only, and every timing figure of a level that holds SRAMs is therefore an estimate.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow writes its own ``6_final.spef``, and sign-off extracts the routed database again with the kit's rule file and its
own via resistances. The package takes sign-off's extraction, because every verdict rests on it. ASAP7 has one extraction
rule file, so the three corners' SPEF files are the same file, with one SHA-256 in the manifest. The corners differ in the
Liberty that you read with them.

The constraints of each mode are written in ``constraints/LEVEL/func.sdc`` and ``shift.sdc``. They count the port budgets
from the mean clock arrival at the registers through a procedure of the installed ``signoff`` command, which an integration
site need not have. The package therefore takes the effective SDC that sign-off writes for each mode and corner, in which
each budget is a plain ``set_input_delay`` or ``set_output_delay`` with the register nearest that mean as its reference pin.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis. The files of one mode differ between corners in
that reference pin only. Note that they give times in ns (the period reads 0.943), where the source constraints use ps. The
flow's own ``6_final.sdc`` leaves ``scan_en`` free for hold repair and is not delivered.

Manifest
~~~~~~~~

``manifest.json`` lists every file with its path in the package, level, kind, size, SHA-256, the commit and the run that
made it: the flow log for a flow result, or the sign-off run with its version, verdict and end time. For each level it also
gives the span of the flow's logs, the SHA-256 of the routed database, the number of source files that the sign-off run read
and ``make handoff`` found equal to the commit, and every sign-off run of that level that read this layout. ``SHA256SUMS``
holds the same hashes for ``sha256sum -c``.

``make handoff`` refuses to write a package when:

- a tracked file differs from the commit, which the manifest would then name wrongly
- a sign-off run read RTL, constraints, design files or testbench sources that differ from the checkout
- a sign-off run judged another routed database or GDS than the one packaged
- the top's sign-off run read other partition views or GDS than the ones packaged
- a partition's views are older than its routed database, or were written from another stage than ``6_final``

The flow does not record the commit of its scripts. A package is of one commit only when ``make signoff`` built it from a
clean checkout of that commit, as below. ``bash tests/checks/run.sh handoff`` checks the unbroken build with
``--check``, which writes nothing, then a build without the reorder unit's TT parasitics and one whose reorder sign-off run
read another routed database. Each bad input must stop it with the file and the target to run.

Committed files
---------------

The repository commits no layout, netlist, SPEF or routed database, since make rebuilds them from the commit. It commits
the partitions' LEF and Liberty views under ``handoff/views/``, which the top reads, and the release's
``handoff/manifest.json``, which identifies every file that was judged. ``make handoff-views`` copies the views from the
build, and ``make handoff-manifest`` copies the manifest from the package. The top's sign-off configuration
(``signoff/lbs_slice_routed.toml``) holds a ``[[rebuilt]]`` entry for each partition's LEF and Liberty, so that the
``rebuilt`` check compares the committed views with the ones just built. The LEF must be equal, and the Liberty figures within
1% or 0.5 ps. Until the views are committed, that check fails on the missing files.

The GDS files were measured with ``gzip -9`` on the build of tile flow 192c755, reorder unit flow 620dfe9 and top flow
2e29e92.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - GDS (bytes)
     - ``gzip -9`` (bytes)
     - SHA-256 of the GDS
   * - ``lbs_tile``
     - 24,213,014
     - 3,378,633
     - ``e3e2c502...416c7f293``
   * - ``lbs_reorder``
     - 79,043,422
     - 11,336,269
     - ``3d2d3f76...deb3e386``
   * - ``lbs_slice``
     - 205,144,206
     - 29,089,742
     - ``2359df7c...bd4632860``
   * - all three
     - 308,400,642
     - 43,804,644
     -

The three together come to 43.8 MB compressed, under the 100 MB that a commit could carry. They are still not committed,
because the repository holds no build product. The commands below rebuild them, and the manifest identifies them.

Rebuilding from a clean checkout
--------------------------------

You rebuild the release from its commit with the tools that the README lists. ``make signoff`` builds every level to GDS,
writes the partitions' views, runs sign-off on each level (the partitions first) and then the own checks. It takes hours.

::

   git clone REPOSITORY lbs && cd lbs && git checkout COMMIT
   make signoff
   make handoff
   cd build/handoff && sha256sum -c SHA256SUMS

A rebuild need not give the same bytes, since the GDS and the SPEF carry the date on which they were written. Compare a
rebuilt package with the release by its sign-off verdicts and by the ``rebuilt`` check. ``HANDOFF_SOURCE`` points
``make handoff`` at another build folder, which it only reads, and ``HANDOFF_DIR`` moves the package.

Sign-off verdicts
-----------------

Only SIGNOFF PASS is signed off, and the release needs ``signoff run --release`` to pass at every level. The runs below are
those that read the current layouts, as ``make handoff`` found them in the build of tile flow 192c755, reorder unit flow
620dfe9 and top flow 2e29e92 (sign-off 1.6d, 23 December).

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 48

   * - level
     - run
     - verdict
     - checks that are not passed
   * - ``lbs_tile``
     - ``build/signoff/lbs_tile``, whole run
     - OPEN
     - ``slack`` open (27 checks pass)
   * - ``lbs_reorder``
     - ``build/signoff/lbs_reorder``, whole run
     - OPEN
     - ``slack``, ``clocks``, ``electrical``, ``ir`` open (24 checks pass)
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice``, layout and timing
     - FAIL
     - ``routing`` fails on 17 markers. ``slack``, ``clocks``, ``electrical`` and ``levels`` open. ``goals`` could not
       measure the bench figures in this piece. 15 checks pass.
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_function``
     - PARTIAL
     - ``ir`` open. Bench, coverage, gate simulation, RTL and power pass.
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_lvs``
     - PARTIAL
     - ``lvs`` open (1 short)
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_drc``
     - PARTIAL
     - none: ``drc`` passes, with no marker beyond the stock rules on 308 of 1,540 windows
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_goals``
     - FAIL
     - ``levels`` open, as the partitions are. ``goals`` could not measure the die area in this piece. Bench, size and
       structure pass.

No single run has judged the top whole. Every miss stands in ``signoff/pending`` with its figure.

Open items
----------

Each row names the run that gave its figure. The own checks are described in :doc:`own_checks`. The top's figures are
those of flow 2e29e92, the tile's of 192c755 and the reorder unit's of 620dfe9.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - item
     - figure
     - run
   * - setup at SS
     - tile -10.9 ps at its outputs (10 feedthrough lanes; registers pass), reorder unit -56.6 ps (738 endpoints), top
       -80.1 ps (299, 274 of them from ``eg0_ready`` into the egress merge)
     - sign-off, ``slack``
   * - hold
     - tile -0.8 ps at FF, reorder unit -144.8 ps at SS (scan hops), top -62.9 ps at SS and -45.4 ps at FF
     - sign-off, ``slack``
   * - port registers from the mean clock arrival (limit 47 ps)
     - reorder unit 107.2 ps, top 80.4 ps at SS; the tile passes (36.7 ps)
     - sign-off, ``clocks``
   * - clock slew at TT (limit 60 ps)
     - reorder unit 114.2 ps on ``credit_port[1]``
     - sign-off, ``clocks``
   * - slew at SS (limit 320 ps)
     - reorder unit 16 pins (364.6 ps), top 610 pins (1.17 ns on the descriptor bus); the tile passes
     - sign-off, ``electrical``
   * - static IR drop
     - reorder unit 1.08% on VDD (limit 0.5%), top 4.73% on VDD and 3.75% on VSS (limit 2.5%) with each partition's power
       counted at the top
     - sign-off, ``ir``
   * - routing of the top
     - 17 router markers on M6, on tie cells' wires at the west edges of tiles 1 to 3
     - sign-off, ``routing``
   * - LVS of the top
     - 1 short (``net1700`` to ``wr_in[900]``), one of those tie cells' wires at tile 3's west edge
     - sign-off, ``lvs`` alone
   * - DRC of the top
     - passes, with the deck run on 308 of 1,540 windows only
     - sign-off, ``drc`` alone
   * - flat timing across the levels
     - SS setup -149.4 ps and hold -135.8 ps, FF hold -121.9 ps (FF setup +107.4 ps)
     - ``make check-flat-timing``
   * - partition budgets
     - ``occupancy*`` of the tile, ``rx*`` and ``eg_ready*`` of the reorder unit too small for the routed slice; not yet
       corrected in the partitions' sign-off configurations, and the partitions not closed again
     - :doc:`partition_budgets`, ``make port-timing``
   * - skew and partition alignment
     - 18 of 43 items of ``make check-targets`` missed
     - ``make check-targets``
   * - ECO stage
     - not run on the top, and ``ECO_ROUNDS`` is 0 in every level. On a copy of the tile, register setup passed and hold
       at FF stayed at -43.3 ps.
     - ``make eco-lbs_tile`` on flow d1723c5 (``runs/eco_stage.rst``)
   * - whole sign-off of the top
     - none, the top ran in five pieces
     - the runs above
