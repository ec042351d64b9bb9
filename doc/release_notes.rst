Release notes
=============

Release 1.0
-----------

Release 1.0 delivers the Tonbridge-LBS slice, a four-port load-balanced cell switch slice in ASAP7 at 1.06 GHz (943 ps),
as the top ``lbs_slice`` with four ``lbs_tile`` partitions and one ``lbs_reorder`` partition. The RTL is frozen at 3dc9085,
with one later change to the top's reset copies (2176afe).

Release 1.0 needs ``signoff run --release`` to give SIGNOFF PASS at every level, on one build of one commit, and the
project's own checks to pass. That has not happened. No level has yet run with ``--release``, and the last runs on the
current layouts are OPEN for both partitions and in pieces, with failures, for the top. The design is therefore not signed
off and 1.0 is not released.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - deliverable
     - where
   * - GDS of the top and of both partitions, final netlists, SPEF of each corner, SDC of each mode
     - ``make handoff`` writes them to ``build/handoff/`` from the build (:doc:`handoff`)
   * - LEF and Liberty views of the partitions (slow, typical, fast)
     - the package, and committed under ``handoff/views/``
   * - manifest of the package (size, SHA-256, commit and run of each file)
     - ``build/handoff/manifest.json``, committed as ``handoff/manifest.json``
   * - partition budgets
     - ``signoff/lbs_tile.toml``, ``signoff/lbs_reorder.toml`` and the constraints, derived in :doc:`floorplan`, with the
       slack that the routed slice leaves on each in :doc:`partition_budgets`
   * - bus plan with stations, layers and feedthroughs
     - :doc:`bus_plan`
   * - latency bounds in simulation
     - ``tests/latency/results.rst``, written by ``make latency-gates`` on the RTL and the final netlists
   * - RTL, testbench, constraints by mode, flow scripts and sign-off configuration
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``, ``signoff/``

Verdicts
~~~~~~~~

The verdicts come from the sign-off runs of 23 December (sign-off 1.6d) on tile flow 192c755, reorder unit flow 620dfe9 and
top flow 2e29e92. :doc:`handoff` lists every run that read these layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - level
     - verdict
     - open or failed
   * - ``lbs_tile``
     - OPEN
     - ``slack`` (output setup -10.9 ps at SS, hold -0.8 ps at FF); 27 checks pass
   * - ``lbs_reorder``
     - OPEN
     - ``slack`` (setup -56.6 ps at SS, hold -144.8 ps at SS), ``clocks``, ``electrical``, ``ir``; 24 checks pass
   * - ``lbs_slice``
     - FAIL, in pieces
     - ``routing`` fails (17 markers on tie cells' wires at the tiles' west edges). ``slack`` (setup -80.1 ps at SS, hold
       -62.9 ps at SS), ``clocks``, ``electrical``, ``ir`` (4.73%), ``lvs`` (1 short) and ``levels`` open; ``drc`` passes on 308 of its 1,540 windows

These figures rest on the SRAMs' typical-only models and are estimates.

Open items
~~~~~~~~~~

Each item stands with its figure in :doc:`handoff` and in ``signoff/pending``.

- Setup and hold at every level, the top's worst setup path being the input ``eg0_ready`` into the egress merge.
- Clock skew at the port registers of the reorder unit and the top, and the reorder unit's clock slew on one pin.
- Slew on the top's descriptor bus and on a few of the reorder unit's pins.
- Static IR drop of the reorder unit and of the top, which now counts the partitions' power.
- The top's 17 router markers and one LVS short, on tie cells' wires at the tiles' west edges.
- No whole sign-off run of the top.
- Flat timing across the levels, the skew targets of ``make check-targets``, and three partition budgets that the routed
  slice shows to be too small.
- The ECO stage, which has not run on the top.
- The reference model's configuration response timing, which differs from the RTL's.
- Testbench mutants that survive in the 32-bit counters.

Commit
~~~~~~

The release is the commit named in ``handoff/manifest.json``, built by ``make signoff`` from a clean checkout of it and
collected by ``make handoff``. No such build has been made. The current layouts come from three flow commits (192c755,
620dfe9 and 2e29e92), so they are not one build of one commit. The package of this build was collected by ``make handoff``,
and its manifest is committed as ``handoff/manifest.json``.
