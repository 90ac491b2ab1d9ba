Release 1.5
===========

Release 1.5 mends four faults that simulation of the top found in the RTL and two in the layout
flow, and lays the block out once with them and with release 1.4's power changes, which had no
release build of their own. Releases 1.0 to 1.3 stay as recorded at commits ``1b4bc36``,
``24d3e3c``, ``9b7eb6f`` and ``430df3b``.

Faults and mends
----------------

- EP = 1 lost and corrupted windows. The top instantiated its partitions without the size, so at
  EP = 1 they ran as EP = 2 (eight engines in the turn, 64-bit beats from a 32-bit port, half the
  windows dropped). EP is now one constant of ``mlsd_pkg`` for the whole build, set by the define
  ``MLSD_ENGINES_PER_PARTITION``, since the partitions' netlists take no parameter and a parameter
  passed by the top made each partition's sign-off bench override its design. With the size
  passed, an engine whose next window came 88 cycles after its last one met that window's backward
  level load in the shared level stage, and the new window took the old target. At EP = 1 the
  backward levels are then copied from the forward levels. ``make bench-ep1`` (in ``make ci``)
  runs the EP = 1 top against the model: single windows, a full-rate burst at 4.000 symbols a
  cycle, and ``LEVEL_OFFSET`` changes at 88-cycle spacing and with gaps.
- The first window after a core reset took the reset target. The port opened on the edge of the
  configuration copy, one cycle before the distributor's configuration register and the LMS
  target held it. It now opens one cycle later (bench run ``reset_target``).
- The LMS locked on a wrong target from its reset values on alpha-1 lines with positive offsets
  (25% of the decisions wrong). The update now compares the four presets, each with its own
  offsets, and applies the one whose count of large errors is lowest by a margin (specification,
  Target adaptation; design review R32 to R36). The LMS cases were regenerated from the mended
  model. Bench run ``lms_lock``: alpha index 3, offsets (2, 8, 5, 7) against (2, 9, 5, 7), no
  wrong decision in the last 200 windows. The LMS unit grew from 5,448 to 7,500 cells, and the
  distributor's box from 44.00 x 112.05 to 44.00 x 124.47 um to start at 54%.
- ``STATUS[15:8]`` showed an engine busy while it captured the start row of the next engine's
  window. The engine's busy term no longer counts it (bench run ``enable``).
- The sensor's M1 to M4 obstruction left strips of 0.14 and 0.46 um of its halo open, since its
  x edges were rounded inward to routing cells. It now covers the halo exactly across the vertical
  channel, and ``make signoff`` runs the floorplan check at every level.
- The finish stage extracted ``final.spef`` without the via resistances that the routing stage's
  repair uses. Both now source ``flow/via_resistance.tcl``.

Each new check was seen to fail on the RTL before its mend: ``reset_target`` (the window in the
first accepted cycle matched the reset target), ``enable`` (``STATUS`` 0x0000FF00 with engine 1
disabled, 0x00000C00 with a window to engine 2), ``lms_lock`` (alpha index 0, 6,104 of 25,600
decisions wrong) and ``bench-ep1`` (60 of 64 symbols wrong in window 0, 4 of 12 windows
returned).

Faults found by the build
-------------------------

The release build runs in one folder of a clone that follows the commits below; a stage is redone
when its inputs change.

- The first sign-off runs of both partitions failed design (the top's parameter override, above),
  gatesim and the activity run (the partitions' netlists take no parameter).
- The engine partition's clocks check failed at TT on 5 of 6,281 clock pins (71.9 ps against
  60 ps) once the finish stage counted the vias. They shared a leaf with an SRAM's 25 fF clock pin.
  Each SRAM clock pin now has a buffer of its own at its leaf's depth
  (``flow/cts_mlsd_engine_partition.tcl``).
- The distributor's first run on the mended LMS missed the output budget of ``status_target`` by
  9.5 ps at SS (the target is a select among the presets' offsets), its rtl check found 31
  registers with another next state (synthesis recoded ``first_previous_q`` and ``first_sign_q``
  one-hot), and ALPHA_EST's constant low bits were not listed. The status outputs now leave from
  flops, the two registers keep their encoding, and the constant bits are listed.

Partition results
-----------------

Both partitions were laid out in the build folder from ``3aabdfb`` (the engine partition's tree
stage and everything after it again from ``70ac50b``). Their sign-off runs: the engine partition's
before the ``lms`` run gained its ``lms_scores`` part (``8ebdee2``), the distributor's at
``8ebdee2``.

::

    SIGNOFF PASS mlsd_engine_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mlsd_distributor (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - engine partition, 1.5 (1.3)
     - distributor, 1.5 (1.3)
     - source
   * - setup slack, func, SS
     - +15.1 ps (+11.9)
     - +16.9 ps (+7.2)
     - ``signoff run``
   * - hold slack, func, FF
     - +2.0 ps (+3.6)
     - +10.6 ps (+11.0)
     - ``signoff run``
   * - static IR drop
     - 0.28% (0.32%)
     - 0.19% (0.20%)
     - ``signoff run``
   * - power, workload (estimate)
     - 20.8 mW (26.6): clock 1.39, sequential 3.19, combinational 5.24, SRAMs 11.02
     - 17.2 mW (16.8)
     - ``signoff run``
   * - mutants, all and control
     - 96.7% and 95%
     - 96.7% and 95%
     - ``signoff run``
   * - coverage, lines and branches
     - 100% and 99.4%
     - 99.0% and 99.0%
     - ``signoff run``
   * - utilization, start to end
     - 55.3% to 57.4% (55.4% to 57.8%)
     - 54.4% to 57.2% (55.1% to 57.8%)
     - ``scripts/physical/utilization.sh``
   * - clock tree at SS, mean insertion and skew
     - 374.0 ps, 50.7 ps (345.8, 33.3)
     - 238.5 ps, 46.5 ps (232.7, 50.0)
     - ``scripts/physical/clock_tree.py``
   * - SLVT share
     - 28.2% (28.8%)
     - 20.4% (24.1%)
     - ``scripts/check_slvt.sh``

The engine partition's power fell with the release 1.4 changes. Its tree is later and wider than
release 1.3's. Release 1.4's second build attempt (``ac15dd9``), with the same register gates and
clusters but extracted without via resistances and with the SRAM clock pins on the leaves, read
372.8 ps and 40.1 ps; which of the two changes adds the 10 ps of skew was not measured. Port buffers, scan shift (8 chains of 6,281 flops, 4 chains of 1,677) and the floorplan
check pass at both partitions.

Not run on release 1.5
----------------------

The top was routed with no violation by the time of this record, and its timing repair, finish
stage and sign-off run had not ended. The top's own checks (flat timing, power ratio, sensor
timing and supply, scan shift, spare cells, hand-off views, the drc markers on SRAM pins) and the
release runs at every level have not run on release 1.5. The metal revision of release 1.3
(``eco/revision_1``) runs at ``430df3b`` and was not tried on this layout. The top's sensor check
was run on a trial placement of the top (release 1.5's partitions before the engine partition's
tree change): it passes, and it fails on the case that narrows the obstructions by 0.14 um.
