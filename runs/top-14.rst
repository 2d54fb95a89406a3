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
  make hqr_top-final NUM_CORES=12    from 05:01; global route ended, and its
                                     hold repair looped on one endpoint
                                     until the session stopped (b60362a)
                                     again from 05:53 with the hold passes
                                     capped (9c22f0b): the same loop past
                                     iteration 560, which the cap did not
                                     end; stopped at 06:25
                                     again from 06:27 with hold repaired to
                                     10 ps under a buffer cap (8ddb92e):
                                     detailed route 07:01 to 09:07,
                                     final to 09:59
  make hqr_top-eco NUM_CORES=12      the first try stopped at once on a
                                     missing stamp input (the ECO
                                     prerequisites' '#', a208ee1); again
                                     on a new machine from 16:30 UTC,
                                     2026-12-28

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

  global route   0 overflow, 724,484 um (709,985), 13 min 33 s for the
                 route itself; 3 clock nets lost their spacing rule
                 (GRT-0273; top-13: 4); repair_design 111 buffers in 60 nets
                 (119 in 70); setup repair from -22.4 ps on 75 endpoints
                 (worst g_feeder[7].u_feeder.overflow_reg/D, behind the new
                 slot search) to +0.10 ps with 21 resized cells and 4
                 buffers (+0.56)
  hold repair    (third try, 10 ps margin) 430 endpoints under the margin,
                 worst -20.86 ps at FF (g_store[3]'s SRAM wd_in[18]); from
                 iteration 110 the repair stood at -1.221 ps on
                 g_feeder[3].u_feeder.rows_data[39]_reg/SI, the only
                 endpoint left, while its buffer count rose; it ended by
                 itself at iteration 432 with every endpoint at +10.009 ps
                 and 657 buffers counted (top-13: 624), 772 s. After
                 legalisation the flow reads setup +0.10 and hold +8.72 ps

::

  detailed route 14,326 / 1,686 / 1,065 / 25 / 6 / 6 / 0 markers, 2 h 01 min
                 at 12 threads, 28.8 GB at the peak, 644,299 um of wire
                 (632,175), 434,169 vias (419,864)
  final (flow)   OpenRCX: setup +23.93 (+52.6), TNS 0; hold -23.65 at FF on
                 138 endpoints, TNS -600.4 ps (worst
                 g_store[7].u_store.request_word[2]_reg into g_store[3]'s
                 SRAM, whose clock comes through a tap with three delay
                 buffers and its own BUFx12f at 400.7 ps); no slew, load or
                 fanout miss; 82,964 cells, 7,766.72 um2 of cells; 136.7 mW
                 in the flow's own analysis; static drop 0.72% VDD in the
                 flow's own analysis, which feeds the grid from its top
                 straps

The hold misses are the ECO's to repair (flow/hqr_top/eco.tcl).

The loop: the scan hop from rows_data[45]_reg/QN (fanout 2) to
rows_data[39]_reg/SI crosses from the leaf of tap 1_5_1 to that of tap
1_4_1, whose clock arrives about 100 ps later at FF. The likely cause, as
the resizer's source of an earlier OpenROAD release reads (this release's
source is not on the machine): its hold repair takes back a buffer that
raises the driver's transition but still counts it, so the loop sees
progress and tries the same endpoint again. With the 12 ps margin the
second try was still at -1.221 ps after iteration 560 and 818 buffers
counted, with ``-max_passes 300`` given. On the placed database neither
``-max_passes 2`` nor ``-max_iterations 15`` ended the first pass either.
There two BUFx2_ASAP7_75t_R before that pin raise its hold slack by 31 ps,
which is what the ECO's hold finish (flow/hqr_top/eco_hold_finish.tcl) does
for an endpoint that the resizer leaves.

First ECO
---------

``make hqr_top-eco NUM_CORES=12`` (a208ee1, hold margin 9 ps, ring 1.5 um,
every net ordinary), 16:30 UTC on 2026-12-28, on a new machine: the fresh
checkout's dates made make write the tile's flow views again, and they came
out byte for byte as before, so no stamp changed::

  repair         slew: 3 buffers in 2 nets; hold: 724 endpoints under the
                 margin on estimated wires, worst -29.20 ps at FF
                 (g_store[3]'s SRAM wd_in[39]); the resizer ended at
                 +9.003 ps, and the hold finish found no endpoint left
  route          1,344 cells new, resized or moved, 2,686 nets changed,
                 3,656 nets near them routed again: 6,342 nets to route
                 beside 40,011 routed nets, none held; 775 markers at 10% of
                 the first iteration, and at 12 minutes
                 [ERROR DRT-1231] Pin g_store\[1\].u_store.miss_seen_reg/SE
                 does not have access point, with no database written

No edit touched that pin's net. The second ECO reroutes it from the start
(Makefile, hqr_top_ECO_REROUTE_PINS), as the kit's notes advise for this
error.

Second ECO
----------

The same, with that net rerouted from the start (17:17 UTC): the repair came
out the same, and the route passed the first error's point::

  route          8,313 markers after the first iteration, 1,136 after the
                 second (44 min 48 s for both); in the third, at 50%, with
                 968 markers, after about an hour of routing:
                 [ERROR DRT-1231] Pin g_feeder\[2\].u_feeder.g_entry\[2\].entry\[16\]_reg/SI
                 does not have access point, with no database written

Again no edit had touched the net. The third ECO (19:17 UTC) reroutes both
pins' nets from the start. Against top-13's fourth ECO (465 hold buffers)
this one adds about 1,200 hold buffers (the sum of the resizer's progress
table), which with the 1.5 um ring makes
6,342 nets to route; the route's first iteration leaves 8,313 markers, where
top-13's second ECO left 3,417.

Open
----

- The clock gate clones' enables were the worst setup endpoints after the
  tree (-444.9 ps before repair), as the far clones of top-13 were; the
  fix at the cause needs the top rebuilt from placement.
- The feeder's new slot search is the top's worst setup path at global
  route before repair (-22.4 ps).
- Detailed route, final, the ECO and sign-off at both levels.
