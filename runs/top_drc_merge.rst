Top DRC: M4.W.3 over the partitions' SRAMs
===========================================

The top's sign-off run failed drc on one rule that stock blocks do not break. Both partitions
pass the same deck in their own runs.

::

  rule/M4.W.3  2044 of 'M4 vertical width may not be an even integer multiple of its minimum width'
               at (65.06, 143.70) in mlsd_top, (65.28, 143.70) in mlsd_top, (68.52, 143.70) in mlsd_top
               and 2041 more; stock blocks have none
  note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, tv_sensor
  note: the deck ran on 177 of the die's 882 windows; --seed draws others

We first suspected the GDS merge. The top's GDS is streamed from its DEF with the kit's cells,
and the partitions' GDS were read into the same layout, where KLayout joins cells of one name.
The top and each partition have their own generated vias, so a via of one name but other shapes
would be drawn at one level with another level's definition.

Diagnosis
---------

We compared the cells of one name in the top (streamed from its DEF alone), the engine partition
and the distributor:

- 36 via cells, of which 35 have the same shapes wherever they are defined;
- ``VIA_VIA56_2_2_66_58`` differs. Its M6 enclosure is 104 x 136 nm in the engine partition and
  104 x 184 nm in the distributor, and the merged GDS drew the distributor's nine with the engine's
  definition;
- the kit's cells are the same in all three, and the SRAM and sensor cells are empty.

We then compared the merged GDS layer by layer (XOR) with its sources. One copy of each
partition, placed as in the top's DEF, was held against that partition's own GDS. The top's area
outside the partitions was held against a GDS streamed from the top's DEF alone. All five
partition copies sit at their DEF placement and orientation.

================================ ============= =============================
compared                         XOR polygons  shapes
================================ ============= =============================
u_engine_partition_0 (N)         0             equal on every layer
u_engine_partition_3 (S)         0             equal on every layer
u_distributor (N)                0             equal on every layer
top outside the partitions       0             equal on every layer
================================ ============= =============================

The distributor's short M6 enclosures lie inside its M6 straps, so the wrong definition drew no
different metal. The merge is therefore not what the deck saw.

All 2,044 markers lie over the SRAMs inside the partitions, 1,628 over the engine partitions'
``fakeram7_64x28`` and 416 over the distributor's ``fakeram_256x64``, and none elsewhere. Each
is an edge of the M4 of a ``via4_5_216_96_2_1_250_58``, the two-cut via of the partitions' SRAM
grid. That M4 is 216 x 96 nm, and 96 nm is an even multiple of M4's minimum width. In the
partition the via stands on the SRAM's M4 supply pin, which is 96 nm tall in the kit's LEF. The
partition's own run draws the pins of its black boxes and sets aside the markers on them. The
top's run draws only the black boxes that the top's database places (``fakeregfile_128x64``,
``tv_sensor``). The SRAMs inside the partitions are therefore neither drawn nor set aside, and
each via's M4 is checked on its own. The top holds 6,628 such lone enclosures (832 in each
engine partition, 3,300 in the distributor), and every one of the 2,044 markers is on one of
them.

Change
------

The merge was still wrong in structure, so we changed it. ``flow/finish.tcl`` no longer hands the
partitions' GDS to the stream-out and leaves every macro's cell empty. ``flow/gds_single_cells.py``
then places each partition's layout in its cell. The partition's own cells (its generated vias)
are renamed with the partition's name in front, for example
``mlsd_distributor_VIA_VIA56_2_2_66_58``. The kit's cells stay shared, the SRAMs stay empty, and
the top's vias keep the DEF's definitions. The script fails when no partition is found, or when a
partition's cell already holds a layout. We saw both failures, on a GDS streamed from the top
alone with only the kit's libraries, and on the previous merged GDS.

Result
------

We streamed the top again from the same DEF in a work folder and placed the partitions with the
new script (30 cells renamed). The XOR above then reads 0 polygons for all four comparisons, with
equal shape counts. ``signoff run --only drc`` on a copy of the configuration that points at this
GDS drew the same 177 windows, and every marker is where it was (3,638 s at 4 cores):

==================== ======= =======
rule                 before  after
==================== ======= =======
M4.W.3 (judged)      2,044   2,044
V7.M8.AUX.2          116,792 116,792
V6.M7.AUX.2          35,867  35,867
V4.M5.AUX.2          35,050  35,050
V2.M3.AUX.2          17,387  17,387
V5.M6.AUX.2          8,158   8,158
M1.S.2               5,733   5,733
LIG.S.4-5            5,374   5,374
M4.S.5               1,922   1,922
V1.S.4               1,022   1,022
LIG.LISD.S.7         696     696
M5.S.5               184     184
M1.S.6               182     182
V0.S.1               177     177
GATE.ACTIVE.S.4      114     114
M4.S.3               90      90
GATE.S.1             88      88
M4.S.4               62      62
M1.S.4-5             4       4
stock rules together 228,902 228,902
gds/wires, gds/cells pass    pass
==================== ======= =======

M4.W.3 is unchanged, as the XOR predicts. It stays open at the top until sign-off draws the SRAMs
inside the partitions. The partitions' own runs check these places with the SRAM pins drawn.

Not checked
-----------

- LVS, and the rest of sign-off, on the new GDS.
- A rebuild through make. The GDS was streamed by hand from the existing DEF and partition GDS,
  with the flow's stream-out script, technology file and the new script, and the changed finish
  stage itself has not run yet.
- The windows that sign-off did not draw (705 of 882).
