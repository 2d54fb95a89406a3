top-13: the top on node-8's views, from synthesis, with the mended chain tails
==============================================================================

The top from synthesis to GDS with ``make hqr_top-eco NUM_CORES=12`` on views
of the signed tile (run node-8 with its ECO, ``make hqr_node-views``, one
corner a session), the tile's database and GDS held as up to date (``-o``).
Against top-12 the inputs changed in three ways: the tile's views and GDS are
node-8's, the tile insertion that the top's tree balances to is node-8's
sign-off figure of 251 ps (was node-4's 263 ps, af4d74f), and the chain tail
script takes the scan input's net before it turns a chain (522e038). The
base flow took 3 h 3 min. Slack is in ps at SS unless a corner is named.

Run
---

::

  synthesis      31,111 cells, 98,757 um2 with the macros
  placement      worst slack +4.4 (flow), TNS 0
  tree           tile registers 567.4 to 570.8 ps (pins plus 251.0);
                 174 delay buffers on 47 taps, target 549.2 ps; 23 buffers
                 before 72 clock gates; scan_order: 2,423 -> 7,948 hops on one
                 leaf net, wire 84,938 -> 32,706 um; 5,361 hold buffers for
                 1,785 endpoints (top-12: 5,367)
  global route   0 overflow, 709,985 um, 31 min; 4 clock nets lost their spacing
                 rule (GRT-0273; top-12: 9); repair_design 119 buffers in 70
                 nets; 624 hold buffers (top-12: 848); worst slack +0.56
  detailed route 13,374 / 1,610 / 1,002 / 35 / 2 / 2 / 0 markers, 1 h 28 min at
                 12 threads, 26.3 GB, 632,175 um of wire, 419,864 vias
  final (flow)   OpenRCX: setup +52.6 (top-12: +7.5); hold -12.82 at FF on 70
                 endpoints, all into feeder SRAMs' write data (worst feeder 7);
                 one slew miss, 348.95 ps at a cloned clock gate's CLK;
                 static drop 0.77% VDD and 0.65% VSS in the flow's own
                 analysis, which feeds the grid from its top straps

The chain tails::

  scan_tail: chain 32, last hop 440 -> 319 um, wire -192 um
  scan_tail: chain 33, last hop 0 -> 0 um
  scan_tail: chain 34, last hop 247 -> 247 um
  scan_tail: chain 35, last hop 359 -> 62 um, wire -199 um
  scan_tail: chain 36, last hop 668 -> 2 um, wire -508 um
  scan_tail: chain 37, last hop 0 -> 0 um

``scan_in[32]`` to ``scan_in[37]`` each drive one buffer on the global-route
database, so the chains' heads are joined again.

Hold into the feeder SRAMs
--------------------------

The worst hold path at FF launches from ``g_feeder[7]...g_entry[6].entry[1]_reg``,
whose clock comes through a gate tap and its clock gate at 296.7 ps, and ends
at the SRAM's ``wd_in[1]``, whose clock comes through a register tap with six
delay buffers and its own BUFx12f at 359.7 ps. The SRAM's view asks for 50 ps
of hold, and the data takes 80.9 ps, so the 63 ps by which the SRAM's clock
follows the entry register's leaves -12.8 ps. ``sram_clock.tcl`` balances the
SRAM clocks to the register target, so these misses are left to hold buffers
on the write inputs, for which the floorplan leaves room.

The slew miss
-------------

Placement's repair cloned feeder 3's entry 4 clock gate beside its one far
register, ``g_feeder[3]...g_entry[4].entry[5]_reg`` at (370.8, 410.7) um on the
north edge, and the tree step then hung the clone on its original's leaf net,
whose buffer stands at (469.0, 131.8) um. The 280 um leg gives the clone's
clock pin 349 ps at SS. The ECO's slew repair buffers that net.

First ECO
---------

``make hqr_top-eco`` at a hold margin of 8 ps (af4d74f, 12 threads) found 199
hold endpoints and one slew miss, and added 366 hold buffers and one slew
buffer. With the ring of 1.5 um that gave 2,358 nets to route beside 28,458
ordinary routed nets, and 14,097 held. The route read 4,472 markers after its
first iteration and 966 after its second, and stopped in its third::

  [ERROR DRT-1231] Pin g_feeder\[1\].u_feeder.g_entry\[2\].entry\[58\]_reg/SI does not have access point

after 70 min, with no database written. Top-12's ECO at 4 ps had 159 buffers
and 969 nets and routed clean. The second ECO (06a1024) takes 6 ps and
reroutes that pin's net from the start, as the kit's notes advise for this
error.

Second ECO
----------

``make hqr_top-eco`` at a hold margin of 6 ps (06a1024, 14 threads), with the
net of ``g_feeder[1]...entry[58]_reg/SI`` rerouted from the start::

  repair         1 slew buffer; 267 hold buffers for 144 endpoints
  route          268 cells new or changed, 536 nets changed, 1,216 nets near
                 the new cells rerouted: 1,753 nets to route, 23,698 ordinary
                 routed nets beside them, 19,363 held; 3,417 / 785 / 691 / 10 /
                 4 / 4 / 0 markers, 58 min, 27.7 GB at the peak

  final (flow)   OpenRCX: setup +74.05; hold -0.31 at FF on 1 endpoint
                 (u_rows_in.g_entry[2].entry[31]_reg to u_rows_in.centre_data[31]_reg,
                 whose clocks arrive 53 ps apart); slew: the cloned clock gate's
                 CLK still reads 348.91 ps; static drop 0.77% VDD and 0.65% VSS
                 in the flow's own analysis

The slew buffer that repair added left the clone's clock pin unchanged, and
where it went has not been read yet. The clone's clock pin must be moved to a
leaf net near it, or the clone removed, in the next ECO.

The picture ``top-13-final.png`` is of this database (``runs/picture.py``).

Sign-off, timing groups
-----------------------

``signoff run signoff/hqr_top.toml --only timing,structure,levels -j 4`` on the
second ECO's database (runs/excerpts/top-13-signoff-timing.txt), 16 min::

  PASS  structure    6 of 6 items passed
  PASS  slack        36 of 36 items passed
  FAIL  electrical   7 of 13 items passed
          slew/func/SS: 1 pins over; worst clone_1_g_feeder[3].u_feeder.g_entry[4].u_gate.u_icg/CLK 0.3489 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed
          port_skew/func/SS/clk: 0.066705 ns (at most 0.05), g_feeder[3].u_feeder.g_entry[4].entry[5]_reg/CLK at 0.5645, mean 0.4978
  PASS  levels, parasitics, corners, exceptions, constrained, sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8 (sign-off)
     - top-13 with its ECO (sign-off timing groups)
   * - Setup, SS
     - -151.9
     - +60.1
   * - Hold, worst corner
     - -14.3 (FF)
     - +4.9 (FF)
   * - Slew over 320 ps
     - 4 pins, up to 367
     - 1 pin, 348.9 (the clone's clock pin)
   * - Clock pin slew at TT
     - 197.1
     - 36.1
   * - Port skew
     - passed
     - 66.7 on one of 362 port registers (the clone's register)
   * - Mean clock arrival at SS, clk / reg_clk
     - 495.8 / 206.7
     - 497.8 / 167.8

Both failures come from the one clone. Its register is a port register, and
the clone's slow clock edge puts it 66.7 ps after the mean of the port
registers. Moving the clone's clock pin to a leaf net beside it should mend
both, at the price of an ECO route and a check that the register's new
arrival lies near the mean. Ir, drc, lvs, the function groups and the rest of
the whole run were not run on top-13.

Project checks
--------------

``signoff/checks/run_all.sh`` with ``CHECK_TOP=build/signoff/s9_top13``
(the timing groups' outputs above) and node-8's sign-off outputs, three flat
sessions at a time. Figures in ps.

========================  ======  ======  ======  ==========================================
Check                     SS      TT      FF      Note
========================  ======  ======  ======  ==========================================
flat setup, func          +11.7   +136.8  +186.1  worst at SS inside tile 6, as the tile's
                                                  own sign-off (+11.7)
flat hold, func           +26.1   +4.4    -15.5   FF: 11 endpoints, tiles' ``refl_data``
                                                  registers into the store SRAMs' ``wd_in``
insertion, hierarchy      564.5   473.2   421.3   limit 600
skew, hierarchy           97.1    90.0    88.2    limit 100; the top's latest register is the
                                                  clone's (564.5 at SS)
tile insertion, skew      266.7,  206.3,  172.3,  each copy, limits 350 and 80
                          48.9    44.0    42.8
========================  ======  ======  ======  ==========================================

Shift mode at SS and TT passes both checks. The flat FF hold miss does not
show in the top's own sign-off, which reads +4.9 at FF through the tile's
fast view. Flat, the tile's register launches at 329.7 ps with the early
derate and reaches its output pin at 385.0 ps, and the SRAM captures at
385.1 ps after pessimism removal, so 50 ps of SRAM hold leaves -15.5. The
view therefore reads about 20 ps later on these outputs than flat timing at
FF, and the top's hold repair, which sees only the view, stops short. The
cause was traced afterwards (Third ECO below): the view's output pins carry
the tile's own output load as their capacitance.

The rest of the run (runs/excerpts/top-13-checks.txt): ``vt_share`` passes
(SLVT 16.5% in the tile, 5.9% of the top's own cells, 15.8% of the chip);
``scan_shift`` shifts all 38 chains of the top (6 own, 32 through the tiles'
copies) and the tile's 4, 2,588 cycles at 5 ns; ``ir_share`` fails because
the top's sign-off ir check was not run. The whole script took 48 min, most
of it Verilator building the top's flat scan bench.

Static drop at the bump sites
-----------------------------

``signoff run signoff/hqr_top.toml --only ir`` was started alone on the ECO
database at the end of the session. Its VSS analysis finished after 12 min::

  Net              : VSS
  Total power      : 2.80e-01 W
  Worstcase IR drop: 6.47e-03 V
  Percentage drop  : 0.92 %

against the top's share of 1.5% (top-8: 2.35%). The VDD analysis and the
check's verdict had not finished when the session ended, so this is not a
sign-off figure.

Third ECO
---------

Two causes were traced on the second ECO's database before this ECO.

The view's hold gap. Sign-off's FF session on the second ECO gives the path
from ``u_node_1/refl_data[10]`` to ``g_store[1]...wd_in[10]`` +8.0 ps, where
flat timing gives -15.5. Both see the tile's clock pin at 197.9 ps. Through the
view the output pin then carries 17.3 fF, of which 16.3 fF is the capacitance
that ``write_timing_model`` gives the output pin, the load of the tile's own
net behind it. The arc's table is indexed on the load outside the tile and
already holds that net, so the load is counted twice and the clock-to-output
reads 213.0 ps. With the outputs' capacitance set to zero in a copy of the
fast view, the same session gives an arrival of 419.0 ps at the SRAM pin,
against 419.6 ps flat (443.1 with the view as written). Taking the derates
off while the view is written changed nothing in it.

``flow/scripts/view_outputs.py`` writes such copies (CORRECTED TILE VIEWS in
the Makefile, 33a1c6c). The top's ECO, its sign-off and the hand-off read
them. The top's stages up to its route keep the views they were built on,
because new views rerun the top from synthesis.

The far clone. ``flow/hqr_top/eco.tcl`` runs the levels' ECO with
``flow/hqr_top/eco_gate_clones.tcl`` ahead of its first repair. An edit of
the netlist there leaves the estimator with nets to update, and repair then
stops on EST-0104 (inconsistent parasitics state). A new estimate from the
global routes did not clear them, so the step estimates from placement,
then from the global routes, and reads the base's SPEF again, as the ECO
itself sets up its parasitics. Two failed starts of five minutes each found
this.

``make hqr_top-eco NUM_CORES=14`` at a hold margin of 6 ps (33a1c6c) on the
top-13 base::

  before repair  worst hold -16.07 at FF (the base's flow final through the
                 views as written: -12.82)
  gate step      clone_1_g_feeder[3]...g_entry[4].u_gate.u_icg from
                 clknet_1_1__leaf_hqr_gate_tap_1_4_1_net (376 um) to
                 clknet_0_hqr_clk_tap_1_4_4_net, leaf arrival 482.1 ps;
                 feeder 1's clone (322 um) kept, no clk leaf within 60 um
  repair         1 slew buffer; 278 hold buffers for 414 endpoints
  route          593 cells new, resized or moved, 1,188 nets changed, 1,499
                 nets near them: 2,688 nets to route, 28,255 ordinary routed
                 nets beside them, 14,195 held; 3,008 / 667 / 643 / 10 / 4 /
                 4 / 0 markers, 1 h 2 min, 27.9 GB at the peak
  final (flow)   OpenRCX: setup +73.94; hold -1.10 at FF on one endpoint
                 (feeder 3's entry 6 into its SRAM's wd_in); no slew, fanout
                 or capacitance miss; static drop 0.77% in the flow's own
                 analysis

The whole ECO took 1 h 47 min. The picture ``top-13-final.png`` is of this
database.

Sign-off of the third ECO
-------------------------

``signoff run signoff/hqr_top.toml -j 4 --record`` on the third ECO's database,
with the corrected views (runs/excerpts/top-13-eco3-signoff.txt). It was
stopped after 1 h 36 min, in its drc check: 342 of 1,042 windows had run, at
about four a minute, behind the routing check's tiles. Every group that
finished::

  PASS  lock, size, structure, design, equiv, crossings, bench, rtl, coverage,
        placement, gatesim, grid, lvs, power, mutants, ir, parasitics, corners,
        macros, exceptions, constrained, sdc
  N/A   antenna
  FAIL  slack        34 of 36 items passed
          hold/func/FF: -0.000866 ns, g_feeder[3]...g_entry[7].entry[24]_reg/QN
          to g_feeder[3].u_feeder.u_sram.u_ram/wd_in[24]; 4 of 20180 endpoints miss
          hold/shift/FF: the same
  FAIL  electrical   only the pending row hqr_top:electrical, which no longer fails
  FAIL  clocks       only the pending row hqr_top:clocks, which no longer fails

.. list-table::
   :header-rows: 1

   * - Figure
     - second ECO (timing groups)
     - third ECO (whole run, stopped in drc)
   * - Setup, SS
     - +60.1
     - +63.1
   * - Hold, FF
     - +4.9 through the views as written
     - -0.87 through the corrected views (4 endpoints, feeder 3)
   * - Slew over 320 ps
     - 1 pin, 348.9
     - none (worst 286.9 at SS)
   * - Port skew
     - 66.7 on the clone's register
     - within 50
   * - Static drop at the bump sites
     - VSS 0.92% (VDD unfinished)
     - VDD 1.08%, VSS 0.92% (share 1.5%)

The hold misses are top paths alone, feeder 3's entry registers into its
SRAM. Feeder 3's SRAM clock buffer hangs on a leaf net of 18 loads and
56.7 fF, and reaches its input with 86 ps of slew after 27.9 ps of wire (the
flow's FF report), so that SRAM's clock arrives late against its entries.
The ECO's repair had given these endpoints +6 ps on estimated wires.

The project's flat checks on these outputs (``signoff/checks/run_all.sh``,
two flat sessions at a time beside sign-off) read, in ps:

========================  ======  ======  ======
Check, func               SS      TT      FF
========================  ======  ======  ======
flat setup                +11.7   +139.8  +186.4
flat hold                 +17.0   +7.2    -0.9
insertion, hierarchy      547.7   448.8   395.4
skew, hierarchy           80.8    65.7    62.3
========================  ======  ======  ======

Flat hold at FF misses on the same 4 endpoints and by the same figure as
sign-off, and the tiles' ``refl_data`` paths into the store SRAMs, -15.5
before, now pass. Shift mode at SS passes both flat checks. The script was
then stopped by a memory guard at 2 GB free, beside sign-off's ir sessions,
so shift at TT and FF and the IR share were not run on this database (the IR
share check reads the report that the stopped sign-off run did not write).
Run by hand afterwards, ``vt_share`` passes (SLVT 5.9% of the top's own
43,368 cells, 15.8% of the chip) and ``scan_shift`` shifts every chain of
the top.

Drc of the third ECO
--------------------

``signoff run signoff/hqr_top.toml --only drc -j 12`` alone on the same
database (runs/excerpts/top-13-eco3-drc.txt), 1 h 3 min. A first start
stopped when the disk filled: the check cuts its 1,042 windows into about
11 GB of GDS, and old sign-off folders were removed to make room. The
check::

  FAIL  drc   3 of 4 items passed
          fail rule/M3.S.6: 19 of 'Min. corner-to-corner spacing between two M3 : 20nm'
          at (707.39, 135.69), (172.40, 132.24), (180.31, 129.50) and 16 more

The deck ran on 1,042 of the die's 5,208 windows, so the whole die may hold
about five times as many. Every marker lies within 0.08 um of an M3 wire of a
net whose routing in the ECO's DEF differs from the base's (45 nets beside
the 19 markers, 20 of them changed, at least one at each marker). Most
markers lie along the tiles' south edge (y 125 to 151 um) and under the
register port on the north edge (y 400 to 410 um). The ECO holds every net
beyond 1.5 um of a change as special wiring, and run node-7 showed that the
router applies no corner-spacing rule against special wires, which is the
likely cause.

Routing check of the third ECO
------------------------------

``signoff run signoff/hqr_top.toml --only routing -j 4`` alone. It checks the
routing in strips about 68 um wide with the router's own rules, every net an
ordinary one. It was stopped at the end of the session after 52 min, with
its 28 strip reports written and no verdict. They hold 63 markers: 43 corner
spacing (mostly M3), 13 end-of-line keep-out, 4 minimum width, 2 metal
spacing and 1 end-of-line spacing. They lie at the places of the drc
markers and beside the same nets (for example ``net10986`` and ``_00740_`` at
(172.39, 132.24) um), so the router sees them once the held nets are
ordinary nets again, and a last route pass with every net ordinary should
clear them.

Cause of the corner-spacing markers
-----------------------------------

A probe on the saved databases, with the router's checker in one box
(``runs/corner_probe.tcl``, box 700 to 725 um by 125 to 145 um around the
first drc marker, 8 to 10 GB and 3 min a database):

=================================  =======  ===============================
Database                           markers  M3 corner spacing at (707.38, 135.69)
=================================  =======  ===============================
base, 5_2_route.odb                10       no
base, 6_final.odb                  10       no
third ECO, 6_final.odb             12       yes, _23797_ and _28652_; also
                                            (720.49, 133.82), _01374_ and _24076_
sign-off's layout of the ECO       12       the same two
=================================  =======  ===============================

The ten markers common to all four are on M2 along y = 139.66 um, the edge
of one of the checker's own tiles, and are the false markers that a bare
``drt::check_drc`` reports there (``signoff help layout``, routing). The two
M3 markers come with the ECO. The wires of the nets around the first marker
are the same in both databases as far as odb's wire paths show, but the
ECO's DEF gives ``_28652_`` one more patch, ``NEW M3 ( 707373 135657 ) RECT
( -9 14 9 34 )`` above its VIA23, and in the ECO's GDS its M3 then ends at
y = 135.691 um (base: 135.671), 18 nm across from the M3 of ``_23797_``'s
VIA34, which begins at 135.691. ``_28652_`` runs from x = 707 to 718 um and
was one of the ECO's ordinary nets within the ring; the router rerouted it
along its length (its DEF path is written in another order) and patched it
there beside ``_23797_``, which lay outside the ring and was held as special
wiring, against which the router applies no corner-spacing rule. The markers
thus come from the ring's edge, not from the changed nets themselves.

The fourth ECO keeps every net of the top an ordinary routed net (HELD NETS
in ``flow/hqr_top/eco.tcl``). The top has 44,546 nets, and the third ECO's
route already took 28,255 of them as ordinary nets to 0 markers; the tile
still holds every net.

Fourth ECO
----------

``make hqr_top-eco NUM_CORES=14`` (2c4336d) on the top-13 base, at a hold
margin of 9 ps and with every net of the top an ordinary routed net::

  before repair  worst hold -16.07 at FF; one slew miss, 348.95 ps at the far
                 clone's CLK (as before the third ECO)
  gate step      the same clone moved to clknet_0_hqr_clk_tap_1_4_4_net,
                 feeder 1's clone kept
  repair         1 slew buffer; 465 hold buffers for 544 endpoints (third
                 ECO at 6 ps: 278 for 414); estimated hold +9.01 at the end
  route          829 cells new, resized or moved, 1,660 nets changed, 2,181
                 nets near them: 3,841 nets to route, 41,533 ordinary routed
                 nets beside them, 0 held; 5,332 / 966 / 792 / 1 / 0 markers,
                 1 h 20 min, 31.4 GB at the peak
  final (flow)   OpenRCX: setup +74.40; hold +1.93 at FF (feeder 3's entry 7,
                 bit 47, into its SRAM); worst slew 33.1 ps inside the 320 ps
                 limit; static drop 0.77% in the flow's own analysis

The whole ECO took 2 h 5 min. The router's first pass over the whole die
took 29 min (every net's wires are checked now), against 1 h 2 min for the
third ECO's whole route. The picture ``top-13-final.png`` is now of this
database.

Sign-off of the fourth ECO
--------------------------

``signoff run signoff/hqr_top.toml -j 12 --record`` on the fourth ECO's
database, alone but for the project's flat checks one session at a time
(runs/excerpts/top-13-eco4-signoff.txt), 2 h 32 min::

  PASS  26 groups: lock, size, structure, equiv, design, bench, coverage,
        gatesim, placement, rtl, mutants, crossings, grid, parasitics,
        electrical, corners, lvs, power, exceptions, constrained, clocks, sdc,
        ir, macros, levels, goals
  FAIL  slack     36 of 37 items passed: only the pending row hqr_top:slack
  FAIL  drc       3 of 4 items passed: only the pending row hqr_top:drc
  FAIL  routing   6 of 7 items passed: only the pending row hqr_top:routing
  SIGNOFF FAIL hqr_top (not signed off): 26 passed; failed: routing, drc, slack

Every check of the design passed. The three failures are the pending rows
of the third ECO, which nothing fails under any more; they were removed from
``signoff/pending`` during the run, after it had read them. A whole run
without them has not finished yet, so the top is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - third ECO
     - fourth ECO
   * - Setup, SS
     - +63.1
     - +60.8
   * - Hold, FF
     - -0.87 (4 endpoints, feeder 3)
     - +2.07 (feeder 3's entry 7, bit 47, into its SRAM)
   * - drc, 1,042 of 5,208 windows
     - 19 markers of M3.S.6
     - none beyond the 16 rules that stock blocks break
   * - routing
     - not judged (stopped)
     - passed
   * - Static drop at the bump sites
     - VDD 1.08%, VSS 0.92%
     - VDD 1.08%, VSS 0.92%
   * - Power
     - 280 mW
     - 280.35 mW

The routing check runs the router's checker in strips twice, with two tile
sizes (17 and 21 um here), and keeps only what both find: the first pass
wrote 23 markers in 5 strips and the second 8 in 4 strips, at none of the
same places, and the check passed. The 63 markers reported above for the
third ECO came from the first pass's strip reports alone, as that run was
stopped before its second pass, so that figure overstated what the check
would have found; its drc markers stand.

The project's checks on these outputs (``CHECK_JOBS=1
signoff/checks/run_all.sh``, one flat session at a time beside sign-off), in
ps:

========================  ======  ======  ======
Check                     SS      TT      FF
========================  ======  ======  ======
flat setup, func          +11.7   +136.4  +186.4
flat hold, func           +30.6   +16.1   +2.1
flat setup, shift         +464.8  +594.3  +672.6
flat hold, shift          +30.6   +16.1   +2.1
insertion, hierarchy      547.7   448.8   395.4
skew, hierarchy           80.9    65.7    62.2
========================  ======  ======  ======

Flat hold at FF is the same path and figure as sign-off's (+2.1 ps). The
SLVT share and the tile's scan shift pass. The top's scan shift and the IR
share check did not run: a memory guard stopped the script at 2 GB free,
beside a second whole sign-off run (``--out build/signoff/hqr_top_r2``)
that was started without the stale rows.

A ``make -n signoff`` on this tree executed the ``signoff`` recipe, which
calls ``$(MAKE)`` on the same shell line: it ran the tile's whole sign-off
again (SIGNOFF PASS hqr_node, 14 min at 12 cores) and then started the top's
in ``build/signoff/hqr_top``, emptying the outputs of the run above, before
it was stopped. The run's verdict lines are kept in the excerpt. The second
whole run of the top writes to ``build/signoff/hqr_top_r2``.

The second whole run (``--out build/signoff/hqr_top_r2``, -j 12, without the
stale rows; runs/excerpts/top-13-eco4-signoff-r2.txt) was stopped at the end
of the session after 2 h 11 min, with lvs, routing and levels not yet
judged. It had been slowed by the tile's run from ``make -n signoff`` and by
the top's scan shift check, which a memory guard stopped. Every group it
finished passed, among them slack (36 of 36 items), drc (3 of 3) and ir.

Cause of the far clock gate clones
----------------------------------

``runs/clone_probe.py`` on the base flow's ``3_place.odb`` and
``4_1_tree.odb`` finds no clock gate clone after placement and four after the tree, one in
each of feeders 1, 3, 5 and 7. Each clocks exactly one register, and that
register is the last flop of one of the top's own scan chains::

  clone of feeder 1, entry 0's gate at (125.7, 410.1), original at (175.3, 123.7)
    clocks entry[8]_reg at (124.4, 410.4), QN reaches scan_out[32]
  clone of feeder 3, entry 4's gate at (372.3, 410.7), original at (476.0, 123.9)
    clocks entry[5]_reg at (370.8, 410.7), QN reaches scan_out[33]
  clone of feeder 5, entry 5's gate at (861.4, 410.7), original at (711.2, 125.0)
    clocks entry[3]_reg at (861.3, 410.1), QN reaches scan_out[35]
  clone of feeder 7, entry 5's gate at (1106.9, 410.1), original at (981.3, 126.6)
    clocks entry[7]_reg at (1106.8, 410.7), QN reaches scan_out[36]

The chain is stitched after the placement without ports
(``flow/scripts/scan_stitch.tcl``), and every ``scan_out`` port stands on the
north edge. Global placement then pulls each chain's last flop to its port
buffer on the north edge, about 285 um north of its feeder (the same flops
lie at y 410.4 to 410.7 um in ``3_3_place_gp.odb``, and their functional
output now runs back south through a placement buffer). The tree builder
clones the flop's clock gate beside it, as it clones any gate whose sinks lie
in far clusters. Where that gate's clock is a net the builder grows, the
clone's clock pin is left on no net (feeders 1 and 3), and
``flow/hqr_top/post_cts.tcl`` joins it to its original's leaf net, whose
buffer stands by the original in the feeder; elsewhere the builder drives the
clone from a clone of the gate tap (feeders 5 and 7). The first kind gives
the long clock wires (349 ps of slew on feeder 3's clone before the ECO).

A fix at the cause needs the top rebuilt from placement and has not been
run. Any of these would keep the chain's last flop in its feeder: put
``scan_out[32]`` to ``scan_out[36]`` on the south edge beside their feeders,
end each of those chains on an ungated flop of its own placed beside the
port, or have ``post_cts.tcl`` join a clone to the nearest leaf of the same
root, as the ECO's ``eco_gate_clones.tcl`` does.

Release run of the fourth ECO
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of fb33578
(``runs/release-1.0.rst``) judged this database again at the release bars:
SIGNOFF PASS hqr_top, 29 checks passed, in 10,321 s at 12 cores, with the
same figures as the first whole run (setup +60.8 ps at SS, hold +2.07 ps at
FF, 280.35 mW, 1.08% and 0.92% of drop; the ``record`` check found all 18
main figures within 2% of ``runs/signoff.csv``). Its routing check, which
ends last, ended at 10,321 s against the first run's 9,144 s, and the timing
groups ended after the ir check this time (5,875 s against 2,372 s).

``top-13-drop.png`` is the static drop of that run, drawn by
``runs/drop_map.py`` from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` (VDD left, VSS right, one colour scale from 0 to
7.55 mV). The eight tiles are blank, since sign-off draws each as one
current at its centre; the worst drops lie at those points and at the SRAMs'
supply pins beneath the tiles.
