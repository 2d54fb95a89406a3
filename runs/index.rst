Runs
====

One row for each run of the physical flow. Slack is at the slow corner (SS,
0.63 V, 100 C) with the 5% derate and 30 ps of setup uncertainty, in ps.
Area is the standard-cell area in um2. A dash means the stage did not produce
the figure.

Release 1.0 is commit fb33578: ``make signoff SIGNOFF_FLAGS=--release`` from
a fresh clone signed off node-8 and top-13's fourth ECO (release-1.0.rst).

The top's RTL changed at 2b6b5c9. Runs node-9 and top-14 build its layout
on a new machine: node-9 repeats node-8 (the tile's RTL and flow are
unchanged) and top-14 builds the top from synthesis. Both are signed off:
node-9 at the release bars, top-14 in a recording run (``--record``, which
sign-off refuses together with ``--release``); no release of them has been
made.

Run views-1 (views-1.rst) ran no flow stage. It wrote the tile's sign-off
views and ran the project's checks with flat timing that keeps the tiles'
port node capacitance, both passing, and the top's whole sign-off with those
views on release 1.0's databases: SIGNOFF PASS hqr_top at the release bars
(0f8e5d9, 30 checks, setup +60.8 ps, hold +2.07 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - node-1
     - hqr_node
     - 31470fc
     - clock tree
     - -260 (placed), -305 (tree)
     - -120262 (placed)
     - -280 (tree, before repair)
     - -
     - -
     - 11397 (placed)
     - node-1.rst
   * - node-2
     - hqr_node
     - a1f912d
     - placement
     - +5.4
     - 0
     - -
     - -
     - -
     - 10011
     - node-2.rst
   * - top-1
     - hqr_top
     - 2868410, views of a placed tile
     - placement
     - -216.3
     - -971
     - -7.5 (placed, ideal clocks)
     - -
     - -
     - 194749 (with macros)
     - top-1.rst
   * - top-2
     - hqr_top
     - b149199, views of the node-2 tile
     - placement
     - -184.6
     - -3838
     - -6.6 (placed, ideal clocks)
     - -
     - -
     - 169082 (with macros)
     - top-2.rst
   * - node-3
     - hqr_node
     - 766e24a
     - global route (detailed route stopped)
     - -2.4
     - -
     - +11.6
     - 0
     - 6376 at 50% of detailed route
     - -
     - node-3.rst
   * - top-3
     - hqr_top
     - 6a2b467, views of the node-2 tile
     - placement (trial)
     - -87.9
     - -88
     - -
     - -
     - -
     - -
     - top-3.rst
   * - node-4
     - hqr_node
     - 1868b26
     - GDS, whole sign-off run (FAIL: slack, electrical, rtl, record)
     - -40.1
     - -1640
     - +2.9 (flow), +1.5 (sign-off)
     - 0
     - 0 (router), drc PASS
     - 10689
     - node-4.rst
   * - top-4
     - hqr_top
     - 6a2b467, views of the node-4 tile after its tree
     - clock tree (trials)
     - -321 (placed)
     - -1872 (placed)
     - -396 (tree)
     - -
     - -
     - -
     - top-4.rst
   * - top-5
     - hqr_top
     - 9cbe036, views of the node-4 tile after its tree
     - global route stopped (DRT-0073 at the tiles' chain_in_data[0])
     - -289.2 (placed), -862 (tree)
     - -1475 (placed)
     - -1035 (tree, before repair)
     - -
     - -
     - -
     - top-5.rst
   * - top-6
     - hqr_top
     - 9cbe036, views of the routed node-4 tile
     - placement; trunk trials
     - -302.4 (placed)
     - -
     - -
     - -
     - -
     - -
     - top-6.rst
   * - top-7
     - hqr_top
     - 6a2b467, views of the routed node-4 tile
     - GDS, whole sign-off run (FAIL: drc, clocks, levels; open: slack, electrical, grid, ir)
     - -43.9 (placed), -594 (global route), -459 (final), worst on flow-only scan_en paths
     - -425 (placed)
     - +12.0 (global route), -55.3 (final report)
     - 0
     - 0 (router); drc FAIL (M6.W.2, V6.S.1-2-3 in the grid)
     - 6968 (sign-off, top's own cells)
     - top-7.rst
   * - node-5
     - hqr_node
     - 1868b26
     - global route (stopped before detailed route)
     - -48.0 (placed), -8.1 (global route)
     - -10.4 (global route)
     - +12.0 (global route)
     - 0
     - -
     - -
     - node-5.rst
   * - top-8
     - hqr_top
     - 6a2b467, views of the routed node-4 tile
     - GDS (sign-off started)
     - -47.8 (placed), -591 (global route, flow-only scan_en), -99.2 (global route, scan_in[31]), -443 (final, flow-only)
     - -579 (placed)
     - +11.7 (global route), -15.8 (final report)
     - 0
     - 0 (router)
     - -
     - top-8.rst
   * - node-6
     - hqr_node
     - dd10849
     - GDS, whole sign-off run (OPEN: slack, electrical, rtl); VT ECO by odb swaps (variant eco3) judged by a whole run: slack, routing and lvs pass, open electrical (FF slew) and rtl
     - +27.7 (placed), +21.5 (global route, scaled estimate), -18.6 (sign-off), +0.9 (VT ECO eco3, sign-off; the first form's +16.3 was read with 33 nets open)
     - -68 (sign-off)
     - +7.9 (sign-off, FF)
     - 0
     - 0 (router); drc pass
     - 10387 (sign-off)
     - node-6.rst
   * - top-9
     - hqr_top
     - 6a2b467 (top-8's netlist), regenerated views of the routed node-4 tile
     - global route (stopped before detailed route)
     - -30.7 (placed), -42.1 (global route, tile scan inputs)
     - -343 (placed), -543 (global route)
     - +9.1 (global route)
     - 0
     - -
     - -
     - top-9.rst
   * - node-7
     - hqr_node
     - a38a2b5 (flow 910f2ad, ECO 5c9d6df, buffering ECO 615bbd8)
     - GDS, VT ECO, buffering ECO; whole sign-off runs (VT ECO: all but electrical pass; with the buffering ECO: slew met, routing and drc fail)
     - -86.5 (placed), +22.2 (global route, scaled estimate), -15.7 (sign-off, base), +2.4 (sign-off, VT ECO), +10.1 (sign-off, buffering ECO)
     - -53 (sign-off, base)
     - +5.3 (sign-off, FF)
     - 0
     - 0 (router, 14 iterations); drc pass
     - 10369 (sign-off)
     - node-7.rst
   * - top-11
     - hqr_top
     - flow c7e553f, views of node-7's clock-tree database
     - global route
     - +4.5 (placed), +1.13 (global route)
     - 0 (placed)
     - met (global route)
     - 0
     - -
     - -
     - top-11.rst
   * - top-12
     - hqr_top
     - flow b431538, views of node-7's ECO database (swaps only)
     - GDS (flow's final report), no sign-off
     - +2.1 (placed), -18.8 (global route), +7.5 (final, RCX)
     - 0 (final)
     - -13.75 (final, FF, 52 endpoints into feeder 7's SRAM); ECO (96c3b32): -0.91 (final, FF, 1 endpoint)
     - 0
     - 0 (router, 7 passes; ECO route 6 passes)
     - 169477 (design area with macros)
     - top-12.rst
   * - node-8
     - hqr_node
     - a38a2b5 (flow 96c3b32, ECO 9439c50)
     - GDS, ECO (25 swaps, one clock root rerouted); whole sign-off: SIGNOFF PASS, again at the release bars in release 1.0 (fb33578, release-1.0.rst)
     - -27.0 (placed), +20.0 (global route, scaled estimate), -4.06 (final, RCX), +11.7 (sign-off, ECO)
     - -8.8 (final)
     - +6.5 (sign-off)
     - 0
     - 1 short after 20 iterations; 0 after the ECO (router and sign-off); drc pass
     - 10402 (sign-off)
     - node-8.rst
   * - top-13
     - hqr_top
     - a38a2b5 (flow af4d74f, ECOs 06a1024, 33a1c6c and 2c4336d), views of node-8's ECO database (corrected views from the third ECO on)
     - GDS, ECO (first stopped on DRT-1231, second 267 hold buffers, third 278 with the far clone moved, fourth 465 at 9 ps with every net ordinary); sign-off of the second: timing groups, electrical and clocks fail on the clone; of the third: whole run stopped in drc, slack fails by 0.87 ps; of the fourth: whole run, every check passes, verdict FAIL only on three stale pending rows; SIGNOFF PASS at the release bars in release 1.0 (fb33578, release-1.0.rst)
     - +4.4 (placed), +0.56 (global route), +52.6 (final, RCX), +74.05 (second ECO final, RCX), +60.1 (sign-off, second ECO), +73.94 (third ECO final), +63.1 (sign-off, third ECO), +74.40 (fourth ECO final), +60.8 (sign-off, fourth ECO)
     - 0 (final)
     - -12.82 (final, FF, 70 endpoints into feeder SRAMs); -0.31 (second ECO final, FF); +4.9 (sign-off, second ECO, FF, views as written); -1.10 (third ECO final, FF); -0.87 (sign-off, third ECO, FF, 4 endpoints); +1.93 (fourth ECO final, FF); +2.07 (sign-off, fourth ECO, FF)
     - 0
     - 0 (router, 7 passes; fourth ECO 5 passes); fourth ECO: drc and routing pass in sign-off
     - 98757 (synthesis, design area with macros)
     - top-13.rst
   * - node-9
     - hqr_node
     - a38a2b5 (flow and ECO as node-8), started at 76ab62d
     - GDS, ECO (25 swaps, one clock root rerouted); whole sign-off at the release bars: SIGNOFF PASS (9aeeaa1)
     - -27.0 (placed), -4.06 (final, RCX), +11.7 (sign-off, ECO), every figure as node-8
     - -8.79 (final)
     - +6.5 (sign-off)
     - 0
     - 1 short after 20 iterations; 0 after the ECO; drc pass
     - 10402 (sign-off)
     - node-9.rst
   * - top-14
     - hqr_top
     - 2b6b5c9 (flow as top-13; global-route hold repair of 8ddb92e; ECOs 65e1853 and 7355ab6), views of node-9's ECO database
     - GDS; sign-off timing groups on the final database fail hold (the ECO's) and clocks (port skew, clock pin slew); ECO: first and second stopped on DRT-1231, third stopped for the clock fixes, fourth routed clean (1,341 hold buffers, 9 chain buffers out, one leaf driver copied); whole sign-off of the fourth with ``--record``: SIGNOFF PASS, 29 checks (f4146b2, figures recorded at 09ad825); project checks pass; ``--release`` not run
     - -4.79 (placed), +0.10 (global route, after repair), +23.93 (final, RCX), +29.6 (sign-off timing groups, final), +18.4 (sign-off, fourth ECO)
     - 0 (final)
     - -23.65 (final, FF, 138 endpoints); -26.6 (sign-off timing groups, final, FF, 121 endpoints); +0.5 (sign-off, fourth ECO, FF)
     - 0
     - 0 (router; fourth ECO 7 passes)
     - 98921 (synthesis, design area with macros); 7766.72 (final, cells)
     - top-14.rst
   * - node-10
     - hqr_node
     - a38a2b5 (flow and ECO as node-9), at a106a7d and 65cb120
     - GDS, ECO (25 swaps, one clock root rerouted); whole sign-off at the release bars: SIGNOFF PASS (65cb120)
     - -4.06 (final, RCX), +11.7 (sign-off, ECO), every figure as node-9
     - -8.79 (final)
     - +6.5 (sign-off)
     - 0
     - 1 short after 20 iterations; 0 after the ECO; drc pass
     - 10402 (sign-off)
     - node-10.rst
   * - top-15
     - hqr_top
     - 2b6b5c9 (flow and ECO as top-14), views of node-10's ECO database
     - tree (place and tree as top-14); route and ECO not run yet
     - -4.79 (placed)
     - -
     - -
     - -
     - -
     - -
     - node-10.rst
