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

Detailed route and final
------------------------

``make hqr_node-final NUM_CORES=12`` in the main build folder reran global
route (the route stage starts there) and then detailed route: 20 iterations in
2 h 29 min at 12 threads, 27.6 GB at peak::

  30,496 / 6,798 / 5,507 / 538 / 185 / 107 / 68 / 23 / 23 / 4 / 2 / 1 (x 9)

The last marker is a short on M4 at (115.62, 93.95) um between VSS and
``clknet_0_u_columns.rz_bank_b[21].gated``, the root of a gated bank clock
with the tree's double-spacing rule, in the same kind of place where node-6's
and node-7's routes spent their last iterations. The node-7 route took
3 h 24 min at 10 threads for the same count of iterations and ended clean.

The flow's final report (OpenRCX) reads setup -4.06 ps on 4 endpoints (TNS
-8.8, worst ``u_norm.s[0]_reg`` to ``u_reflector.refl_v[41]_reg``), hold
+7.43 ps, no slew, capacitance or fanout violation (slew slack +30.6 ps),
76,422 cells and 10,468 um2 (57%). Node-7's read -15.7 ps and 111 pins over
the slew limit.

ECO
---

``make hqr_node-eco``: the threshold swaps (``flow/scripts/eco_vt.tcl``)
swapped 25 cells, after which the flow's estimate read no setup miss and hold
+4.58 ps; the split found no net over the slew limit. The short's net was
then rerouted from the start with every other net held (1 net to route,
76,257 held). With its double-spacing rule the reroute kept the same short
through 20 iterations, so a net rerouted by the ECO now loses its non-default
rule (``flow/scripts/eco.tcl``).
Without it the reroute left no marker after its second iteration
(12 / 0).

Sign-off
--------

A whole ``signoff run signoff/hqr_node.toml -j 6 --record`` on the ECO
database (``excerpts/node-8-signoff.txt``, 14 min) reads ``SIGNOFF PASS
hqr_node: 27 passed``. It is the first tile to pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - node-7 ECO (swaps and split)
     - node-8 ECO (swaps and reroute)
   * - Setup at SS
     - +10.1
     - +11.7
   * - Hold
     - +5.0
     - +6.5
   * - Slew over 320 ps
     - none
     - none
   * - Router-rule markers (sign-off)
     - 182
     - 0
   * - drc markers beyond stock rules
     - 33
     - 0
   * - Skew, latency, clock slew
     - 44.1, 250, 42.8
     - 48.7, 251, 44.6
   * - Power, IR drop
     - 21.41 mW, 0.19%
     - 21.15 mW, 0.16%
   * - Cells placed, cell area, utilisation
     - 75,499, 10,371 um2, 57%
     - 76,422, 10,402 um2, 57.4%

Run top-12 was built on node-7's views, and its GDS merges node-7's tile, so
the top must be built again on node-8's views.
