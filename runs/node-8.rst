node-8: the tile with a fanout limit for global placement
==========================================================

The tile of node-7 (synthesis and floorplan kept, RTL a38a2b5) from placement
on, with the fanout limit of 24 that global placement's timing-driven repair
now sees (96c3b32, ``flow/hqr_node/pre_global_place.tcl``). Node-7 needed a
buffering ECO for three tree nets of 79 to 105 loads, and four routes of that
ECO missed routing or stopped (``node-7.rst``). Placement, tree and global
route ran at 4 threads in a scratch copy of the tree at 96c3b32, and their
results and stamps were then moved into the main build folder, where the
stamps of placement and tree read the same. Slack is in ps at SS.

Flow
----

::

  placement      fanout repair in global placement: 2,647 buffers in 693 nets
                 (node-7: 1,858 in 617); setup -27.0, TNS -51.9 (node-7 -86.5,
                 -625); 10,046 um2, 55%; 100% of slotted registers within 2 um
  tree           balance buffer removed again (spread 38.0 ps against 32.5);
                 chains: 4,545 -> 8,850 hops on one leaf net, scan wire -5.1%;
                 1,504 hold buffers (node-7 1,479)
  global route   0 overflow (M2 55%, M3 57%); 28 buffers on 15 slew nets, 187
                 hold buffers; setup +20.0 (scaled estimate), no setup, hold,
                 slew or capacitance violation; 76,422 cells, 10,468 um2, 57%,
                 SLVT 16.4%; 9 min 15 s at 4 threads, 2.8 GB
