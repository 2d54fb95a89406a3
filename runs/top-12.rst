top-12: the top on node-7's ECO views, routed, with scan chain tails at their ports
=================================================================================

The top from synthesis to GDS with ``make hqr_top-final NUM_CORES=10`` on
views of run node-7's ECO database (threshold swaps only, ``make
hqr_node-views``, one corner a session), with the tile's database held as up
to date (``-o``). The first pass (flow b431538's parent, a796f57) reached
detailed route; its global route showed the scan chain tails below, so the
clock-tree stage and everything after it were run again with
``flow/hqr_top/scan_tail.tcl`` (b431538). Slack is in ps at SS.

Scan chain tails
----------------

The first pass's global route missed setup on two ports, worst ``scan_out[36]``
at -59.0 ps (func mode, output budget 500 ps): chain 36 ended on a register
of feeder 5 at (730, 120) um, 667 um of wire from its port on the north
edge, behind five repair buffers that repair could not make faster. The
top's own chains run through the feeders on the south side, and the
leaf-net tour (``scan_order.tcl``) ends wherever its last leaf net lies.
``scan_tail.tcl`` turns each chain round at the point where that brings its
last flop nearest the port's buffer (a 2-opt move on the open path, never
across a synchroniser pair) and removes the repeaters of the old tail::

  scan_tail: chain 32, last hop 293 -> 1 um, wire -75 um
  scan_tail: chain 33, last hop 449 -> 1 um, wire -162 um
  scan_tail: chain 34, last hop 38 -> 26 um, wire -5 um
  scan_tail: chain 35, last hop 517 -> 2 um, wire -457 um
  scan_tail: chain 36, last hop 667 -> 1 um, wire -517 um
  scan_tail: chain 37, last hop 0 -> 0 um

Run
---

::

  placement      worst slack +2.1 (flow), TNS 0
  tree           tile registers 581.0 to 584.5 ps (pins plus 263.0);
                 193 delay buffers on 47 taps, target 562.8 ps;
                 scan_order: 2,458 -> 7,958 hops on one leaf net, wire 84,641 -> 32,179 um;
                 5,367 hold buffers (top-11: 5,503)
  global route   0 overflow, 712,451 um, 46 min; 9 clock nets lost their spacing
                 rule (GRT-0273; top-11: 62); repair_design 132 buffers in 78 nets;
                 848 hold buffers; setup -18.8 (rst_n to u_rows_in.rows_tready_reg,
                 the flow's 500 ps input budget), first pass -59.0 (scan_out[36])
  detailed route 8,356 / 1,181 / 583 / 11 / 5 / 5 / 0 markers, 1 h 31 min at 10 threads,
                 26.5 GB, 633,499 um of wire, 419,236 vias
  final (flow)   OpenRCX: setup +7.5, no endpoint failing; hold -13.75 at FF on 52
                 endpoints, worst g_feeder[7]...entry[2]_reg into feeder 7's SRAM
                 (top-8: -14.3 at sign-off on the same path); slew slack +22.8;
                 static drop 5.13 mV VDD (0.81%) and 4.30 mV VSS (0.68%) in the
                 flow's own analysis, which feeds the grid from its top straps
                 rather than from the bump sites that sign-off uses

The picture is ``top-12-final.png`` (``runs/picture.py``).

ECO
---

``make hqr_top-eco`` (96c3b32, 10 threads, 1 h 14 min in all) repaired slew
and hold on the routed database at a hold margin of 4 ps, and routed the
changed nets with the nets within 1.5 um of their guides left as ordinary
routed nets and every other net held. A first start at a margin of 10 ps
worked on 232 endpoints and left 456 cells new or changed; it was stopped
before its route, because the machine could not hold it beside a tile route.

::

  before repair  worst hold -12.93 at FF (flow's estimate on the base SPEF)
  repair         2 buffers on 2 slew nets; 159 hold buffers for 65 endpoints
  route          161 cells new or changed, 322 nets changed, 647 nets near the
                 new cells rerouted: 969 nets to route, 12,099 ordinary routed
                 nets beside them, 31,454 held; 1,837 / 387 / 363 / 3 / 3 / 0
                 markers, 39 min 15 s, 22.3 GB
  final (flow)   OpenRCX: setup +27.7, hold -0.91 at FF on 1 endpoint
                 (g_feeder[7]...g_entry[1].entry[62]_reg into feeder 7's SRAM),
                 slew slack +39.9; static drop 0.81% VDD and 0.68% VSS in the
                 flow's own analysis

Sign-off
--------

A whole ``signoff run --record`` on the ECO database was started beside
node-8's detailed route and was stopped by the machine's memory guard after
its first checks: lock, size, design, coverage, bench, rtl and placement
passed, and structure failed::

  FAIL  structure    5 of 6 items passed, 43 s
          fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": scan_in[32], scan_in[33]

``scan_tail.tcl`` had turned chains 32 and 33 whole (the best turn of each
took in the whole chain), and it then took the scan input's net from the new first
flop, which was the old last one. Each chain's old first flop lost its scan
input, and its last two flops were joined in a ring. The script now takes the
net before the turn (522e038). A second, partial run (timing, routing, power,
ir and the layout checks, 2 cores) was stopped by the memory guard as well,
ten minutes into its timing check, when the two sessions of static timing at
the top came beside the tile's route. Top-12's slack, electrical, clocks and
ir at sign-off are therefore not known. The tile's GDS that ``signoff/hqr_top.toml`` names is now
node-8's, while top-12's own GDS merges node-7's.

Next
----

- The top again from synthesis on node-8's views, with the mended chain
  tails, then its ECO and a whole sign-off run with no tile route beside it.
- Hold into feeder 7's SRAM at FF is the same miss that top-8 had; the ECO
  leaves -0.91 ps at a margin of 4 ps, so the margin must cover the
  difference between its estimate and the final extraction.
