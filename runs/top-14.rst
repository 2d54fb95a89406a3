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
                                     2026-12-28: four ECOs (below), the
                                     fourth 19:21 to 21:11 at 7355ab6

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

Again no edit had touched the net. The third ECO (19:17 UTC, 65e1853)
reroutes both pins' nets from the start; it was stopped in its hold repair
at 19:21 for the clock fixes below, and the fourth (7355ab6) runs them. Against top-13's fourth ECO (465 hold buffers)
this one adds 1,341 hold buffers (counted in the fourth ECO's netlist, whose
repair came out the same), which with the 1.5 um ring makes
6,342 nets to route; the route's first iteration leaves 8,313 markers, where
top-13's second ECO left 3,417.

Fourth ECO
----------

``make hqr_top-eco NUM_CORES=12`` at 7355ab6, 19:21 to 21:11 UTC for the ECO
script, then the flow's final report::

  clock fixes    9 gate balance buffers out of the chains of four clock gate
                 clones (2, 2, 3 and 2), one leaf driver copied
                 (hqr_leaf_copy_0, BUFx16f) for feeder 0's four rows_data
                 registers; no far clone to move
  repair         slew: 3 buffers in 2 nets; hold: 724 endpoints under the
                 9 ps margin, worst -29.20 ps at FF, ended at +9.003 ps with
                 1,341 hold buffers; the hold finish found none left
  route          1,345 cells new, resized or moved, 2,693 nets changed, 3,659
                 near them and the two rerouted nets: 6,354 nets to route
                 beside 39,991 routed nets, none held; markers 8,242 / 1,111
                 / 1,004 / 28 / 4 / 4 / 0, 1 h 37 min at 12 threads, 32.2 GB
                 at the peak, 644,587 um of wire, 439,016 vias
  final (flow)   OpenRCX: setup +18.43, TNS 0; hold +3.42 at FF, no
                 endpoint under 0; no slew miss; 84,300 cells, 7,864.44 um2
                 of cells; 137.5 mW and static drop 0.72% VDD, 0.59% VSS in
                 the flow's own analysis

Sign-off's timing groups on the fourth ECO
------------------------------------------

``signoff run signoff/hqr_top.toml --only timing -j 10`` on the fourth ECO's
database, 21:28 to 21:47 UTC (runs/excerpts/top-14-eco4-timing.txt)::

  PASS  parasitics, electrical, slack (36 of 36), corners, exceptions,
        clocks (16 of 16), constrained, sdc
  setup  +18.4 ps at SS (g_feeder[3]'s fifo_read[1] to slot_tag[4][0])
  hold   +0.5 ps at FF (g_store[7].u_store.request_word[2]_reg to
         g_store[3]'s SRAM addr_in[2]; paths into the SRAMs are estimates,
         their views being typical only); +12.1 at TT, +18.7 at SS
  port skew 30.2 ps at SS, 24.6 at TT, 28.9 at FF (at most 50); clock pin
         slew at TT 40.1 ps at most (at most 60)

``--only structure,size,levels`` on the same database once its GDS was
written passes too (same excerpt). The whole sign-off follows below.

Whole sign-off of the fourth ECO
--------------------------------

The tile's ``--release`` run came first, in a ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` from a clean clone of a86d6bb
beside the working tree (23:29 UTC on 2026-12-28): SIGNOFF PASS hqr_node,
28 checks, lock passed, every figure as node-9
(runs/excerpts/clone-a86d6bb-hqr_node.txt). That make then wrote the tile's
sign-off views and was stopped in the top's run, because the top's figures
in ``runs/signoff.csv`` were still top-13's and its ``record`` check could
not pass. Sign-off refuses ``--release`` together with ``--record``, so the
top's figures were recorded by a run of its own.

``signoff run signoff/hqr_top.toml --record -j 14`` in the working tree at
f4146b2, 00:32 to 03:17 UTC on 2026-12-29
(runs/excerpts/top-14-signoff.txt)::

  SIGNOFF PASS hqr_top: 29 passed; not applicable: frozen, antenna,
                 rebuilt, faults, record (a recording run)
  setup          +18.4 ps at SS; +183.4 at TT, +236.2 at FF
  hold           +0.5 ps at FF (store 7's request word into store 3's
                 SRAM address); +12.1 at TT, +18.7 at SS
  clocks         port skew 30.2 ps at SS, 24.6 at TT, 28.9 at FF (at most
                 50); clock pin slew 40.1 ps at TT (at most 60)
  ir             1.08% VDD, 0.92% VSS at the bump sites (at most 1.5%)
  power          280.3 mW at TT on the workload (tiles at 21.15 mW each)
  drc            clean on 1,042 of the 5,208 windows
  routing        0 opens, shorts and violations in 46,356 signal nets
  lvs, equiv, rtl, bench (16), gatesim (24), mutants, crossings, grid,
  macros, placement, size, structure, levels, goals: pass

The run wrote the top's rows of ``runs/signoff.csv`` (09ad825): setup 60.8
-> 18.4 ps, hold 2.07 -> 0.52 ps, 31,087 -> 32,775 cells at synthesis,
632,037 -> 644,588 um of wire, 6,599 -> 6,706 um2 of the top's own cells,
rows_tready duty 64 -> 63%, 40,774 -> 40,776 timed endpoints; power, area
and the bench's latency stayed within 2%. The top's ``--release`` run,
which compares them, has not been made.

Project checks
--------------

``signoff/checks/run_all.sh`` on node-9's and this run's outputs, three
flat sessions at a time, 03:18 to 04:07 UTC, every check PASS
(runs/excerpts/top-14-checks.txt):

========================  ======  ======  ======
Check, ps                 SS      TT      FF
========================  ======  ======  ======
flat setup, func          +11.7   +147.9  +197.3
flat hold, func           +18.7   +12.1   +0.5
flat setup, shift         +484.8  +620.4  +701.1
flat hold, shift          +18.7   +12.1   +0.5
insertion, hierarchy      548.0   449.3   396.2
skew, hierarchy           85.1    75.4    72.9
========================  ======  ======  ======

- ``vt_share``: SLVT 16.48% of the tile's 76,422 cells, 5.47% of the top's
  own 44,589, 15.73% of the chip's 655,965 (at most 32%).
- ``scan_shift``: the tile's 4 chains and all 38 of the top (32 through the
  tiles, 6 of its own), each of the expected length and inversion, 2,588
  cycles at 5 ns.
- ``ir_share``: tile 0.161% against 0.5%, top 1.079% against 1.5%.
- ``clock_tree``: one buffer input inside the top's tree,
  ``clone_1_hqr_gate_tap_2_6_1/A``, sees 243.9 ps at SS (within the
  320 ps limit; the SDC sets no separate limit on clock paths).

``make check-floorplan-hqr_node check-floorplan-hqr_top CHECK_STAGE=6_final``
passed at both levels.

Sign-off's timing groups before the ECO
---------------------------------------

``signoff run --only timing -j 3`` on the final database before the ECO,
through a copy of the top's configuration with only the database and stream
paths changed, kept outside the tree, 17:26 to 17:45 UTC
(runs/excerpts/top-14-base-timing.txt)::

  PASS  electrical, parasitics, corners, exceptions, constrained, sdc
  FAIL  slack    setup met (+29.6 ps); hold -26.6 ps at FF on 121 endpoints
                 (the ECO's); -2.1 ps at TT on one scan input
  FAIL  clocks   port skew at SS 72.8 ps (at most 50), at TT 60.8 and at FF
                 57.3, two port registers; clock pin slew at TT 64.6 ps (at
                 most 60), four pins

The port skew: the registers over are those of the clones of feeder 1's and
feeder 3's entry 4 clock gates, each clone driving its one register
directly. ``balance_top.tcl`` puts buffers in front of each gate's clock pin
at 15 ps each on the placed top; routed, each BUFx4 of a chain takes 26.2 to
26.6 ps at SS, and these clones got 8 and 6 (feeder 5's and 7's entry 5
clones 6 and 7). Their registers read 603.6, 596.3, 571.7 and 571.6 ps at
SS, where the top's 8,824 clk registers average 531.5 ps; each of the other
69 gates has two buffers before it at most (60 have none), and their
registers' means lie from 506.7 to 551.8 ps.

The slew: ``clknet_3_4__leaf_hqr_clk_tap_0_0_1_net`` (a BUFx16f at (63.0,
162.5) um with a dummy load beside it) reaches down to feeder 0's
``rows_data[7]``, ``[11]``, ``[13]`` and ``[21]`` registers at y = 106 to 117
um; the farthest reads 68.7 ps at SS and 64.6 at TT.

``flow/hqr_top/eco_clock_fix.tcl`` (7355ab6) mends both in the ECO: it takes
out the chain buffers nearest a gate's clock pin that bring its registers'
mean nearest the average (2, 2, 3 and 2 on the four clones, none elsewhere),
and gives sinks over 60 ps at SS a copy of their leaf driver beside them. In
a session on the final database it planned exactly these nine buffers and
the one leaf net before it edited anything.

The tiles' input transitions
----------------------------

``runs/view_context.tcl`` on the extraction of that run, at each corner, gives
the medians for the tile's sign-off views (Makefile, VIEW_SLEWS_*). Against
release 1.0's top the scan inputs moved from 12.6 to 62.7 ps at SS (from the
top's BUFx2 input buffers, 58 to 85 ps on the 32 pins) and ``scan_en`` from
68.4 to 101.9; the clock, chain, rows and reset inputs moved by at most 3.1
ps. The sign-off views were written again with these figures (65e1853).

Open
----

- The clock gate clones' enables were the worst setup endpoints after the
  tree (-444.9 ps before repair), as the far clones of top-13 were; the
  fix at the cause needs the top rebuilt from placement.
- The feeder's new slot search is the top's worst setup path at global
  route before repair (-22.4 ps).
- The top's sign-off at the release bars (``--release``, which compares
  the recorded figures), and one ``make signoff SIGNOFF_FLAGS=--release``
  from a clean clone at 09ad825 or later.
- Hold into the store SRAMs at FF keeps 0.5 ps in sign-off, and paths into
  the SRAMs are estimates (their views are typical only).
- One buffer input inside the tree sees 243.9 ps at SS (project check
  ``clock_tree``), within the slew limit.
- ``balance_top.tcl`` counts 15 ps a buffer before a clock gate, where the
  routed top gives 26 to 28; the ECO trims the chains that overshoot, and
  the fix at the cause needs the top rebuilt from the tree.
- The ECO's route met DRT-1231 twice on nets that no edit had touched; each
  such net is named in the Makefile and rerouted from the start.
