top-9 grid probe: the flow's deck on the M6 and M7 straps
=========================================================

Run top-9 built the grid of ``flow/hqr_top/pdn.tcl`` (9bd4032). It has M6
straps every 5.4 um and M7 straps every 4 um, both 0.288 um wide, with V6 rows
80 nm apart (``-cut_pitch {0.34 0.08}``), and M8 and M9 straps 1.6 um wide
every 16 um. Run top-9 stopped at global route, so this grid has not been
through sign-off's drc. We ran the flow's KLayout deck
(``platforms/asap7/drc/asap7.lydrc``) on small windows of it, to find any rule
that it breaks beyond those that stock blocks break. The probe of top-7's
floorplan described in run top-8 was not scripted.
``flow/scripts/grid_probe.py`` now runs it.

Method
------

- Database: top-9's ``5_1_grt.odb``, with the cells placed and no detailed
  wires. Its supply wires are exactly those of its ``2_4_floorplan_pdn.odb``
  (every box on every layer, compared by digest). The probe's OpenROAD
  session (``flow/scripts/grid_probe.tcl``) fills the rows with the
  platform's fillers and decaps of all three flavours (1,089,079 instances)
  and writes a DEF. The database is not written back.
- Stream: KLayout reads the DEF with the platform's ``.lyt`` and absolute LEF
  paths, and merges the cells' GDS and the tile's stream (node-6, the last
  routed tile) as ``def2stream.py`` does. The SRAMs have no stream and keep
  their LEF pins, as sign-off draws a black box. The top places 124,094 V5,
  186,656 V6, 1,340,976 V7 and 784,784 V8 cuts, and each window holds its
  share (the tile window has 60 V5, 96 V6, 672 V7 and 392 V8), so no via
  was lost in the stream.
- Windows: 15 um squares, each over one M8 and one M9 pair of straps. Every
  shape within 3 um of a window is written whole, and so is every instance up
  to 20 um, so that no cell is cut. The nearest tap is added for the
  latch-up rule. A marker that does not touch the window lies in that margin
  and counts as an edge marker. A marker of an M4 rule inside an SRAM's M4
  pins belongs to the abstract, which sign-off does not count.
- Stock rules are sign-off's list for ASAP7 (``signoff help decks``). A
  window of the tile's own layout, which has no grid above M5, is the
  reference.
- The deck is unchanged apart from ``threads(3)``.

::

  HQR_NODE_GDS=<node-6 6_final.gds> nice -n 5 $PYTHON_EXE flow/scripts/grid_probe.py \
      build/probe_m7/5_1_grt.odb build/probe_m7/run

This took 21 minutes and 1.3 GB for the merged layout. Each window's deck took
40 s to 6 minutes. A second run with three more windows as arguments
(``corner=1216,397 feeder=490,86 north=608,390``) took 15 minutes.

.. list-table::
   :header-rows: 1

   * - Window
     - Lower left (um)
     - Contents
   * - south
     - 400, 32
     - the south band's rows
   * - tile
     - 528, 240
     - inside tile 3, top M6 on the tile's M5 pins
   * - sram
     - 490, 144
     - store 3's pin edge, its halo and the rows beside it
   * - spine
     - 608, 240
     - the channel between tiles 3 and 4, both tile edges
   * - west
     - 16, 240
     - the west end column and tile 0's west edge
   * - corner
     - 1216, 397
     - the north-east corner, where the straps end
   * - feeder
     - 490, 86
     - feeder 3's south edge and the south band
   * - north
     - 608, 390
     - the north band's rows
   * - reference
     - 90, 100 in the tile
     - the tile alone

Results
-------

The probe's table gives the markers per rule and window by class (``s``
stock, ``a`` inside an SRAM abstract, ``e`` in the margin, ``o`` other):

::

  rule                           south          tile          sram         spine          west     reference  stock
  GATE.S.1                           -           11e             -           11e             -           11e  yes
  LIG.LISD.S.7                       -             -             -           12e             -            8e  yes
  LIG.S.4-5                          -     159e 200s       54e 13s          149e       67e 57s       91e 84s  yes
  M1.S.2                             -     174e 207s        59e 8s       151e 1s       71e 59s      111e 93s  yes
  M1.S.6                             -         3e 4s             -             -            1e         3e 3s  yes
  M2.A.1                             -            1e             -             -             -            1e  no
  M3.S.6                             -             -             -            1e             -             -  no
  M4.S.2                             -             -       24a 10e             -             -             -  no
  M4.S.3                             -         3e 2s       47a 19e             -             -         6e 4s  yes
  M4.S.4                             -         3e 2s             -             -             -         4e 4s  yes
  M4.S.5                             -     117e 111s             -            4e         2e 2s       50e 50s  yes
  M4.W.5                             -            6e      100a 42e            2e             -            4e  no
  M8.S.8                            1s            1s            1s            1s            1s             -  yes
  M9.S.8                            1s            1s            1s            1s            1s             -  yes
  V0.S.1                             -             -             -            3e             -            2e  yes
  V1.M2.EN.2                         -             -             -            2e             -            1e  no
  V1.S.4                             -       21e 45s             -        27e 3s       15e 16s       10e 19s  yes
  V2.M3.AUX.2                266e 280s     264e 275s      101e 55s     220e 168s     265e 278s     271e 275s  yes
  V4.M5.AUX.2              1064e 1120s     646e 670s     880e 844s     508e 336s     584e 604s     646e 670s  yes
  V5.M6.AUX.2                  52e 60s       52e 60s       62e 50s       46e 42s       52e 60s             -  yes
  V7.M8.AUX.2                336e 672s     336e 672s     315e 525s     336e 672s     336e 672s             -  yes
  markers of the top's windows beyond the stock rules, inside the window and outside abstracts: 0

  rule                          corner        feeder         north  stock
  M4.S.2                             -        12a 6e             -  no
  M4.S.3                             -       24a 12e             -  yes
  M4.W.5                             -       46a 22e             -  no
  M8.S.8                            1s         1e 1s         1e 1s  yes
  M9.S.8                            1s            1s            1s  yes
  V2.M3.AUX.2                118e 260s     182e 164s     266e 280s  yes
  V4.M5.AUX.2               472e 1040s     960e 944s   1064e 1120s  yes
  V5.M6.AUX.2                  12e 60s       52e 60s       52e 60s  yes
  V7.M8.AUX.2                168e 672s    1298e 382s    1520e 496s  yes

The markers fall into these classes:

- **Stock.** The via rules ``V2.M3.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``
  and ``V7.M8.AUX.2`` come from via arrays under wide straps. ``M8.S.8`` and
  ``M9.S.8`` come from the 0.4 um gap between the VDD and VSS straps of a pair,
  where the deck wants 1 um beside metal 1 um wide or more. The cell and tile
  routing rules (``LIG.S.4-5``, ``M1.S.2``, ``M1.S.6``, ``V1.S.4``,
  ``M4.S.3`` to ``M4.S.5``) appear the same way in the reference window of
  the tile alone.
- **Abstract.** ``M4.W.5``, ``M4.S.2`` and ``M4.S.3`` lie among the SRAM's
  signal pins, squares of 24 nm on its west edge (x = 492.432 um for store 3
  and feeder 3).
- **Edge only.** ``M2.A.1``, ``M3.S.6``, ``M4.W.5`` and ``V1.M2.EN.2``
  appear in no window except among the SRAM's pins. In the sram and feeder
  windows, the margin markers of ``M4.W.5`` and ``M4.S.2`` are more of the
  SRAM's pins. Elsewhere these rules appear only on the outer line of the
  margin, where a via is written without the wire that it sits on, because
  the wire ends just outside the margin. In the reference window, for example, a VIA34 at
  x = 86.97 um sits on an M4 wire that ends at 86.997 um, 3 nm short of the
  margin.
- **Other.** None.

The tile window has no ``V5.AUX.1`` marker, so node-6's M5 straps lie
under each of its V5 cuts, which pdngen placed from the tile's abstract.
The V6 cuts of top-7's stacks were only 34 nm apart. To confirm that the probe sees that
rule, we moved one V6 cut in each of the SRAM window's 40 M6-M7 vias 14 nm
towards its neighbour (34 nm apart, against 45). The deck then gave 40
``V6.S.1-2-3`` markers.

Verdict
-------

In eight windows the current grid breaks no rule beyond those that stock
blocks break. Every marker is in a stock rule, among an SRAM abstract's pins
or in a window's margin, and ``flow/hqr_top/pdn.tcl`` needs no change for
the deck. ``M8.S.8`` and ``M9.S.8`` could be cleared with ``-spacing 1.0``
in place of 0.4 on the M8 and M9 straps, but sign-off does not judge them.
Run top-8's drc found no rule beyond the stock ones with the same M8 and M9
straps.

Not checked
-----------

- Eight windows of 15 um are 0.35% of the die. The grid repeats, so they
  cover each arrangement once. They do not cover the east end column, the
  die's south, west and east edges, the stores' north edges or the other
  tiles.
- There are no signal wires. Router vias and M6 and M7 signal wires next to
  the straps are seen only by a routed run's sign-off.
- The rows are filled by the probe, not by the flow's fill step.
- Top-9 was placed with node-4's tile views. The stream is node-6's, with the
  same frozen outline.
