node-10 and top-15: the signed layout built again on a new machine
====================================================================

The build tree of runs node-9 and top-14 was not on this machine, so both
levels are being built again from committed files, at the thread counts of
those runs, in the working tree at a106a7d and 65cb120 (65cb120 changes only
the specification, none of the flow's inputs)::

  make hqr_node-cts NUM_CORES=4      06:45 to 07:06 UTC, 2026-12-29
  make hqr_node-final NUM_CORES=12   07:06 to 09:44 (detailed route 8,780 s)
  make hqr_node-eco NUM_CORES=12     09:44 to 09:54
  make hqr_top-place NUM_CORES=12    09:54 to 10:20, with the tile's three
                                     flow views written from node-10's ECO
  make hqr_top-cts NUM_CORES=12      10:20 to 10:27

Slack is in ps at SS.

Tile, node-10
-------------

Every figure that node-9's record gives came out the same: 75,581 cells
placed, 1,504 hold buffers at the tree, 76,959 cells after it; detailed
route in 20 iterations ending with one marker; final report (OpenRCX) setup
-4.06, TNS -8.79, hold +7.43; ECO 25 threshold swaps and the clock root's
reroute leaving 12 and then 0 markers.

``signoff run signoff/hqr_node.toml -j 3 --release`` in the working tree at
65cb120 (10:01 to 10:30, beside the top's flow at 12 threads) read
``SIGNOFF PASS hqr_node: 28 passed``, the lock compared, with the figures of
node-9: setup +11.657 ps, hold +6.462 ps, 21.152 mW, 73,200 cells at
synthesis; the record check found all 21 figures within 2% of
``runs/signoff.csv``. Excerpt: ``excerpts/node-10-signoff.txt``.

Top, top-15 (up to the tree)
----------------------------

Placement and tree match top-14's: worst slack -4.79 after placement, 4,556
hold buffers at the tree. Not run yet: ``make hqr_top-final`` (global route
with its hold repair, detailed route, final; about 3 h at 12 threads on
top-14) and ``make hqr_top-eco`` (the fourth ECO, about 1 h 50 min), then
the release make.
