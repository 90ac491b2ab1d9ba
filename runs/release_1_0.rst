Release 1.0
===========

Release 1.0 is the closing build: one ``make signoff SIGNOFF_RECORD=--record`` in an empty build
folder of a clean clone, with the flow at commit ``79ca747`` and the RTL frozen at ``0bcd51b``. It
built every level to GDS, ran ``signoff run`` on each, the own checks and the hand-off views. The
records of that build landed in ``0c28cb3``.

The design is not signed off. Both partitions are. The top is open on one drc rule that stands in
``signoff/pending`` as a fault of the sign-off tool (M4.W.3 markers on the supply pins of the SRAMs
inside the partitions, ``runs/top_drc_merge.rst``), and the release goes out from these routed
databases with that item open.

Release runs
------------

After the closing build, ``signoff run --release`` ran once on each level in the same clone, on the
same databases, each with ``--out`` to a folder of its own::

    SIGNOFF PASS mlsd_distributor: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_engine_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

A release run allows nothing open, so the top's pending drc row counts as a failure there::

    FAIL  drc          3 of 4 items passed, 2799 s
            fail rule/M4.W.3: 2120 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

Each release run also compared its figures with ``runs/signoff.csv`` (``record``: 20, 20 and 21
items passed). The clone holds no lock to compare against, so lock is not applicable in these runs.
``signoff run signoff/mlsd_top.toml --only lock`` in the project's checkout passes.

What the release holds
----------------------

- GDS, LEF abstract, Liberty at SS, TT and FF, Verilog netlist, SPEF and the ``func`` and
  ``shift`` SDCs of the top and of both partitions, and the sensor's LEF, Liberty and model, from
  ``make handoff``; their read-back check passed in the closing build.
- Figures that rest on the SRAM abstracts (timing of paths through fakeram and fakeregfile, power,
  IR drop) are estimates.

Open in this release
--------------------

- The top's drc row above.
- R13: the first symbol of each window has a weaker LLR, because the forward recursion starts from
  equal metrics (symbol 0 error rate 5.5% against 3.8e-4 for the others, ``model/symbol0_study.py``).
  The fix is a functional change planned after this release (``doc/design_review.rst``).
- The weaknesses listed in the README under open items.
