node-9: node-8's tile built again from synthesis on a new machine
=================================================================

The build tree of the earlier runs was not on this machine, so the tile was
built again from committed files: the tile's RTL (a38a2b5) and flow are
node-8's, and the RTL change of 2b6b5c9 lies in top units only. The stages
ran at node-8's thread counts (synthesis to the tree at 4, route and final
at 12, ECO at 12), started in the working tree at 76ab62d; the commits made
while it ran (2b6b5c9 to 9aeeaa1) change none of the tile's inputs::

  make hqr_node-cts NUM_CORES=4      00:14 to 00:36 UTC, 2026-12-28
  make hqr_node-final NUM_CORES=12   00:36 to 04:10
  make hqr_node-eco NUM_CORES=12     04:10 to 04:23

Slack is in ps at SS.

Against node-8
--------------

Every figure that node-8's record gives came out the same:

=============================  =========================================
Stage                          node-9 (node-8 the same)
=============================  =========================================
synthesis to global route      76,422 cells, 10,468 um2, 57%; global
                               route 0 overflow (M3 57%), 645,013 um
detailed route                 30,496 / 6,798 / 5,507 / 538 / 185 / 107
                               / 68 / 23 / 23 / 4 / 2 / 1 (x 9) markers
                               in 20 iterations
final report (OpenRCX)         setup -4.06 ps, TNS -8.79
ECO                            25 threshold swaps; the reroute of
                               ``clknet_0_u_columns.rz_bank_b[21].gated``
                               left 12 and then 0 markers
=============================  =========================================

The detailed route took 11,929 s (3 h 19 min) at 12 threads, against node-8's
2 h 29 min, while bench, coverage and mutant runs at 3 threads and CI's flow
part at 4 threads ran beside it.

Sign-off
--------

``signoff run signoff/hqr_node.toml -j 3 --release`` in the working tree at
9aeeaa1 (about 30 min, ending 05:06, beside the top's flow at 12 threads) read ``SIGNOFF
PASS hqr_node: 28 passed`` (not applicable: frozen, macros, antenna, rebuilt,
levels, faults), with the lock compared. Its figures are node-8's in release
1.0: setup +11.657 ps, hold +6.462 ps, 21.152 mW, 10,402 um2 of cells,
73,200 cells at synthesis; the record check found all 21 figures within 2%
of ``runs/signoff.csv``. Excerpt: ``excerpts/node-9-signoff.txt``.
