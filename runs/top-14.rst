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
                                     detailed route from 07:01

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

Open
----

- The clock gate clones' enables were the worst setup endpoints after the
  tree (-444.9 ps before repair), as the far clones of top-13 were; the
  fix at the cause needs the top rebuilt from placement.
- The feeder's new slot search is the top's worst setup path at global
  route before repair (-22.4 ps).
- Detailed route, final, the ECO and sign-off at both levels.
