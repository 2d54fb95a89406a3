top-14: the top from synthesis with the RTL of 2b6b5c9, on node-9's views
=========================================================================

The top's RTL changed at 2b6b5c9 (the reflector stores write only out of
reset; a feeder lets a packet replace the committed slot of its number when
no slot is free), so the top is built again from synthesis. The tile is
node-9's ECO database, which repeats node-8's, and the top's flow is that of
top-13 (af4d74f and later), at 12 threads::

  make hqr_top-place NUM_CORES=12    04:23 to 04:53 UTC, 2026-12-28, with
                                     the tile's three flow views
  make hqr_top-cts NUM_CORES=12      04:53 to 05:01
  make hqr_top-final NUM_CORES=12    from 05:01; global route ended, hold
                                     repair and detailed route were running
                                     when the session stopped

Slack is in ps at SS; top-13's figures are in brackets.

Run
---

::

  synthesis      32,799 cells (31,111), 98,921 um2 with the macros (98,757);
                 the netlist came out the same as a synthesis on the placed
                 tile's views in a scratch clone
  placement      36,229 cells, 168,715 um2 with the macros (33%); worst
                 slack -4.79 (+4.4), u_node_4's output
  tree           tile registers 567.4 to 570.8 ps (pins plus 251.0), the
                 same; 155 delay buffers on 44 taps (174 on 47), target
                 549.2 ps; 37 buffers before 73 clock gates (23 before 72);
                 scan_order 2,449 -> 7,924 hops on one leaf net, wire 92,988
                 -> 33,547 um; 4,556 hold buffers (5,361); 42,481 cells
  post-tree      setup repair in flow/hqr_top/post_cts.tcl on 18 endpoints,
  repair         from -892.0 ps (g_feeder[7]...g_entry[5].entry[6]_reg/SI);
                 after 10 iterations the worst were the enables of placement
                 clones of feeder FIFO entries' clock gates (entries 4 and 5
                 of feeders 1, 3, 4, 5 and 7, -444.9 ps); it ended met at
                 +1.29 ps with 43 resized cells and 21 buffers. Hold repair
                 ended at the 12 ps margin (+12.01 ps)

::

  global route   0 overflow, 724,484 um (709,985), 9 min 26 s for the route
                 itself; repair_design 111 buffers in 60 nets (119 in 70);
                 setup repair from -22.4 ps on 75 endpoints (worst
                 g_feeder[7].u_feeder.overflow_reg/D, behind the new slot
                 search) to +0.10 ps with 21 resized cells and 4 buffers
                 (+0.56); hold repair on 630 endpoints (top-13: 624 buffers) still
                 running at -1.2 ps after 674 buffers

The flow's log of this stage stands in
``build/orfs/logs/asap7/hqr_top/base/5_1_grt.tmp.log``, which the next run of
the stage writes again.

Open
----

- The clock gate clones' enables were the worst setup endpoints after the
  tree (-444.9 ps before repair), as the far clones of top-13 were; the
  fix at the cause needs the top rebuilt from placement.
- The feeder's new slot search is the top's worst setup path at global
  route before repair (-22.4 ps).
- Detailed route, final, the ECO and sign-off at both levels.
