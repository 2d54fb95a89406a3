top-11: the tiles' chain pins on their north edge, scan chains ordered by leaf net, repeaters on long tap feeds
==============================================================================================================

The top's flow from synthesis to global route, 4 threads, on views of the
tile run node-7 written from its clock-tree database (``make hqr_top-cts
HQR_NODE_VIEW_STAGE=4_cts views=build/views/hqr_node_cts``, then ORFS's
``do-5_1_grt``). Run top-10 was the same up to the tree, without the scan
order; its global route was stopped once top-11 had passed the tree, since
top-11 holds every change of top-10. Top-11 was run as the flow variant
``t11`` from top-10's placement. No detailed route was started. Slack is in
ps.

What changed
------------

- **Tile chain pins** (cf3f6fc, 910f2ad). The tile's four ``scan_in`` and
  four ``scan_out`` pins stand on its north edge, centred (x 65.244 to
  71.964, pitch 0.96), under the top's scan ports for that tile, and each
  chain's serpentine starts at the edge of its ``scan_in`` pin. In top-9 the
  pins were on the tile's south edge, about 290 um of top wire from the
  ports, and the scan inputs missed the functional mode's input budget by
  41.5 ps. In the node-7 views the scan inputs' setup arcs are -58.9 to
  -77.8 ps at SS, so the chains' heads sit by their pins.
- **Scan order** (flow/hqr_top/post_cts.tcl). The top's five ``clk`` chains
  and its ``reg_clk`` chain are reordered after the tree by leaf clock net,
  as in the tile (``flow/scripts/scan_order.tcl``). Top-10's tree had 10,374
  hold buffers, of which 4,404 sat on scan hops inside the feeders and 888 in
  the rows input (counted by source and sink of each chain of hold buffers).
- **Tap feeds** (flow/hqr_top/trunk.tcl). A feed longer than 120 um gets a
  repeater halfway. In top-9 the first delay buffers at two taps of the north
  band, about 230 um from the store row, saw 322 and 330 ps of slew.

Run
---

::

  placement      setup +4.5 (top-9 -30.7), TNS 0
  tree           balance_taps: 204 delay buffers on 47 taps, 30.5 ps a buffer, target 565.4 ps
                 scan_order: 2441 -> 7947 hops on one leaf net, wire 85128 -> 33067 um (-61.2%),
                 377 buffers removed
                 5,503 hold buffers (top-10 without the scan order: 10,374; top-9: 10,226)
  global route   0 overflow, 2.12% of the tracks, 711,312 um
                 62 clock nets lost their spacing rule to congestion (GRT-0273, below)
                 repair_design: 97 buffers in 58 nets
                 475 hold buffers (top-9: 1,067)
                 setup +1.13 (worst u_refl_port.trip_epoch[6] to refl_rsp_valid), no violation
                 hold: no violation; slew: none over 320 ps (least slack 16.4 ps)
                 42,371 cells of the top's own, SLVT 5.9%

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9
     - top-11
   * - Setup at SS, placed
     - -30.7
     - +4.5
   * - Setup, global route (flow)
     - -42.1 (tile scan inputs)
     - +1.13
   * - Hold buffers, tree and global route
     - 10,226 + 1,067
     - 5,503 + 475
   * - Slew over 320 ps, global route
     - 2 (329.5 and 322.1 ps at tap delay buffers)
     - 0
   * - Overflow
     - 0
     - 0

Reading the result
------------------

The tile's scan inputs no longer appear among the worst paths, and the tap
feeds' slew misses are gone. Half the hold buffers went with the scan order:
the top's chains had been stitched by location before the tree, so that most
hops joined flops on different leaf nets.

The global router needed 15 rounds of its extra iterations (71 minutes in
all) and took the spacing rule off 62 clock nets to reach no overflow: 28
root nets of the gated feeder clocks, 8 tap delay nets, 5 tap roots and the
trunk's west and east stages. The same happened in top-9's own session. The
trunk's rule was set because top-7's east branches took 26.7 fF of coupling
against 9.4 fF in the west, and 50 ps of skew; with the rule gone on those
nets, the trunk's balance has to be read again on the routed top.

Not checked
-----------

- The tile views come from node-7's clock-tree database with a placement
  estimate, not from its routed and extracted layout; the clock latency of
  such views was 40 ps off a routed block's elsewhere.
- The flow's report merges the corners; no session by corner was run, and no
  static drop analysis.
- No detailed route or sign-off.
