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

The GDS files were measured with ``gzip -9`` on the build of tile flow 58c6bb2, reorder unit flow 620dfe9 and top flow
e7ecca2.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - GDS (bytes)
     - ``gzip -9`` (bytes)
     - SHA-256 of the GDS
   * - ``lbs_tile``
     - 23,910,356
     - 3,370,633
     - ``9b5ad267...3ca5a4c8``
   * - ``lbs_reorder``
     - 79,043,422
     - 11,336,269
     - ``3d2d3f76...deb3e386``
   * - ``lbs_slice``
     - 204,915,334
     - 29,094,128
     - ``47534f61...c9640888``
   * - all three
     - 307,869,112
     - 43,801,030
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
those that read the current layouts, as ``make handoff`` found them in the build of tile flow 58c6bb2, reorder unit flow
620dfe9 and top flow e7ecca2 (sign-off 1.6d, 23 December).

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
     - ``slack``, ``clocks``, ``electrical`` open (26 checks pass)
   * - ``lbs_reorder``
     - ``build/signoff/lbs_reorder``, whole run
     - OPEN
     - ``slack``, ``clocks``, ``electrical``, ``ir`` open (25 checks pass)
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice``, layout and timing
     - FAIL
     - ``slack``, ``clocks`` and ``electrical`` open. ``structure`` and ``routing`` failed on an allowance and a pending
       row that matched nothing and have since been dropped. ``levels`` failed, since the partitions' runs on their
       current GDS came later. ``goals`` could not measure the bench figures in this piece.
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_function``
     - PARTIAL
     - ``ir`` open. Bench, coverage, gate simulation, RTL and power pass.
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_lvs``
     - PARTIAL
     - ``lvs`` open (8 shorts)
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_drc``
     - FAIL
     - ``drc`` failed only on a pending row that matched nothing, since dropped (no marker beyond the stock rules on 308
       of 1,540 windows)
   * - ``lbs_slice``
     - ``build/signoff/lbs_slice_goals``
     - FAIL
     - ``levels`` open, as the partitions are. ``goals`` could not measure the die area in this piece. Bench, size and
       structure pass.

No single run has judged the top whole. Every miss stands in ``signoff/pending`` with its figure.

Open items
----------

Each row names the run that gave its figure. The own checks are described in :doc:`own_checks`.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - item
     - figure
     - run
   * - setup at SS
     - tile -46.0 ps (43 endpoints), reorder unit -56.6 ps (738), top -221.2 ps (1,176, the configuration unit's reset copy)
     - sign-off, ``slack``
   * - hold
     - tile -43.6 ps at FF, reorder unit -144.8 ps at SS (scan hops), top -82.7 ps at SS and -58.6 ps at FF
     - sign-off, ``slack``
   * - port registers from the mean clock arrival (limit 47 ps)
     - tile 125.0 ps, reorder unit 107.2 ps, top 77.1 ps at SS
     - sign-off, ``clocks``
   * - clock slew at TT (limit 60 ps)
     - reorder unit 114.2 ps on ``credit_port[1]``
     - sign-off, ``clocks``
   * - slew at SS (limit 320 ps)
     - tile 3 pins (worst 367.3 ps), reorder unit 16 pins (364.6 ps), top 943 pins (1.25 ns on the descriptor bus)
     - sign-off, ``electrical``
   * - static IR drop
     - reorder unit 1.08% on VDD (limit 0.5%), top 2.70% on VDD (limit 2.5%)
     - sign-off, ``ir``
   * - LVS of the top
     - 8 shorts between neighbouring lane pins on the partitions' edges, cause not traced
     - sign-off, ``lvs`` alone
   * - DRC of the top
     - 308 of 1,540 windows run
     - sign-off, ``drc`` alone
   * - flat timing across the levels
     - SS setup -221.2 ps and hold -135.9 ps, FF hold -121.9 ps
     - ``make check-flat-timing``
   * - skew and partition alignment
     - 18 of 43 items of ``make check-targets`` missed
     - ``make check-targets``
   * - four-state simulation on the stitched netlists
     - ``scan_out[1]``, ``[3]``, ``[5]`` and ``[7]`` unknown in cycles 15 to 59, since tile chain 1 ends on a data register
       without reset
     - ``flow/checks/four_state.py`` with sign-off's tile netlist
   * - ECO stage
     - not run on the top, and ``ECO_ROUNDS`` is 0 in every level. On a copy of the tile, register setup passed and hold
       at FF stayed at -43.3 ps.
     - ``make eco-lbs_tile`` on flow d1723c5 (``runs/eco_stage.rst``)
   * - whole sign-off of the top
     - none, the top ran in five pieces
     - the runs above
   * - reference model
     - a configuration response 4 or 5 cycles after its request, against 7 or 8 in the RTL, and no cycle-by-cycle comparison
     - :doc:`reference_model`
   * - testbench mutants
     - survivors in the 32-bit counters' saturation and upper halves, and one equivalent mutant in the ingress pool. The
       testbench catches 93% (limit 85%) and 70% in control (limit 70%).
     - ``make mutants`` on 3dc9085
   * - committed views
     - ``handoff/views/`` not yet committed, so the top's ``rebuilt`` check fails
     - ``signoff run --only rebuilt``

The timing and power figures of every level rest on the SRAMs' typical-only models and are estimates.
