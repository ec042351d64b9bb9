Release notes
=============

Release 1.0
-----------

Release 1.0 delivers the Tonbridge-LBS slice, a four-port load-balanced cell switch slice in ASAP7 at 1.06 GHz (943 ps),
as the top ``lbs_slice`` with four ``lbs_tile`` partitions and one ``lbs_reorder`` partition. The RTL is frozen at 3dc9085.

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
     - ``signoff/lbs_tile.toml``, ``signoff/lbs_reorder.toml`` and the constraints, derived in :doc:`floorplan`
   * - bus plan with stations, layers and feedthroughs
     - :doc:`bus_plan`
   * - latency bounds in simulation
     - ``tests/latency/results.rst``, written by ``make latency``
   * - RTL, testbench, constraints by mode, flow scripts and sign-off configuration
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``, ``signoff/``

Verdicts
~~~~~~~~

The verdicts come from the sign-off runs of 23 December (sign-off 1.6d) on tile flow 58c6bb2, reorder unit flow 620dfe9 and
top flow e7ecca2. :doc:`handoff` lists every run that read these layouts.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - level
     - verdict
     - open or failed
   * - ``lbs_tile``
     - OPEN
     - ``slack`` (setup -46.0 ps at SS, hold -43.6 ps at FF), ``clocks``, ``electrical``
   * - ``lbs_reorder``
     - OPEN
     - ``slack`` (setup -56.6 ps at SS, hold -144.8 ps at SS), ``clocks``, ``electrical``, ``ir``
   * - ``lbs_slice``
     - FAIL, in five pieces
     - ``slack`` (setup -221.2 ps at SS, hold -82.7 ps at SS), ``clocks``, ``electrical``, ``ir``, ``lvs`` and ``levels``
       open. ``goals`` was not measured whole in any piece. ``structure``, ``routing`` and ``drc`` failed on entries that
       matched nothing and have since been dropped.

These figures rest on the SRAMs' typical-only models and are estimates.

Open items
~~~~~~~~~~

Each item stands with its figure in :doc:`handoff` and in ``signoff/pending``.

- Setup and hold at every level, the top's worst path being the configuration unit's reset copy.
- Clock skew at the port registers of every level, and the reorder unit's clock slew on one pin.
- Slew on the top's descriptor bus and on a few partition pins.
- Static IR drop of the reorder unit and of the top.
- LVS shorts of the top between neighbouring lane pins on the partitions' edges.
- DRC of the top on part of its windows only, and no whole sign-off run of the top.
- Flat timing across the levels, and the skew targets of ``make check-targets``.
- Four-state simulation on the stitched netlists, where one tile chain ends on a register without reset.
- The ECO stage, which has not run on the top.
- The reference model's configuration response timing, which differs from the RTL's.
- Testbench mutants that survive in the 32-bit counters.
- The partition views under ``handoff/views/``, which are committed from the final build.

Commit
~~~~~~

The release is the commit named in ``handoff/manifest.json``, built by ``make signoff`` from a clean checkout of it and
collected by ``make handoff``. No such build has been made yet. The current layouts come from three flow commits (58c6bb2,
620dfe9 and e7ecca2), so they are not one build of one commit.
