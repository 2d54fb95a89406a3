node-7: the tile from HEAD, chain pins on the north edge
========================================================

The tile rebuilt from synthesis with one ``make hqr_node-final NUM_CORES=10``
in the main build folder, at flow commit 910f2ad (RTL a38a2b5). It is the
first tile with the RTL that keeps the bank's read selects as two antenna
flags (85556bf, a38a2b5), the SDC's 320 ps slew limit, the frozen outline
(137.214 x 137.16 um), the scaled wire estimate, and the chains' ports on the
north edge with each chain's head by its pin (cf3f6fc, 910f2ad). The
detailed route stops after 20 iterations (f04dd2a). Slack is in ps at SS.

The first start was stopped during placement, after the chain pins had
moved but before the stitch started each chain at its pin; the run was then
restarted from placement. Synthesis and floorplan were kept, and the
stamps of the later stages were rewritten to the committed scripts' content.

Flow
----

::

  synthesis      73,200 cells, 9,247 um2
  floorplan      tile plan: 8 chain pins on the north edge, x 65.244 to 71.964
  placement      setup -86.5 (u_seq.norm_column[1] to u_norm.u_cordic.r_real[7]),
                 TNS -625; 55% after repair; 100% of slotted registers within 2 um
  tree           balance buffer removed again (spread 34.5 ps against 31.8);
                 chains: 4,532 -> 8,847 of 9,835 hops on one leaf net, scan wire -3.1%;
                 1,479 hold buffers (node-6 1,468); setup met with the 20 ps margin
  global route   0 overflow (M2 54%, M3 56%); 25 buffers on 16 slew nets, 122 hold
                 buffers; setup +22.2 (scaled estimate), no setup, hold, slew or
                 capacitance violation; 75,485 cells, 57%, SLVT 16.7%

The views of the tree's database (``build/views/hqr_node_cts``, written for
run top-11) give the scan inputs setup arcs of -58.9 to -77.8 ps at SS: the
chains' heads sit by their pins.

Detailed route
--------------

Detailed route took 14 iterations and 3 h 24 min at 10 threads, 27.3 GB::

  29,927 / 6,233 / 5,264 / 397 / 141 / 72 / 42 / 42 / 10 / 10 / 10 / 3 / 3 / 0

From iteration 6 on, every marker lay in one pocket at about (50, 33.8) um,
beside the clock gates of antenna banks 36, 42, 43 and 48, whose root nets
carry the tree's double-spacing rule: spacing and shorts between those roots,
their gated nets, VSS and neighbouring signals. The guide-tile iterations
there ran mostly on one thread (10 to 18 minutes each with 42 or 10
markers). Node-6's last markers stood beside a gated bank root as well.

The flow's final report (OpenRCX) read setup -15.7 ps (13 endpoints, TNS
-53.0), hold met, and 111 pins over the 320 ps slew limit, against none at
global route. Nearly all of them are loads of one net, ``net7366``: the
placement buffer ``place7371`` (BUFx10) drives 105 AO21 inputs, and the
routed net reads up to 367 ps at SS and 382 ps at FF where the global route
estimate had kept it under the 15% margin. No fanout limit applies in the
flow (the SDC sets none, and neither does the Liberty).

Sign-off
--------

``make hqr_node-eco`` (flow/scripts/eco_vt.tcl at 5c9d6df, then
eco_apply.tcl) swapped 25 cells between threshold flavours: 23 by setup
repair, the drivers ``place7371`` and ``place6091`` to SLVT for slew, and one
SLVT load to LVT. The swaps were applied by odb to a fresh copy of the
routed database, and all 71 nets of the swapped cells kept their wires. The
first start of the ECO, with one swap and one timing update at a time in the
slew step, had not left that step after 15 minutes and was stopped.

Two whole ``signoff run``s at commit 5c9d6df, on the routed base database
(``excerpts/node-7-base-signoff.txt``, run as ``node7_base`` from a copy of
the configuration pointing at ``base``) and on the ECO database that
``signoff/hqr_node.toml`` names (``excerpts/node-7-eco-signoff.txt``, with
``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - node-6 (sign-off)
     - node-7 base
     - node-7 ECO
   * - Setup at SS
     - -18.6 (9 endpoints)
     - -15.7 (13 endpoints, u_seq.bank_sel to lane 0's op_b[4])
     - +2.4 (TT +127.2, FF +168.6)
   * - Hold (FF)
     - +7.9
     - +5.3
     - +5.3
   * - Slew over 320 ps
     - 1 pin at SS, 14 at FF (328)
     - 111 at SS (366.9), 137 at FF (381.9)
     - 107 at SS (357.9), 136 at FF (379.2)
   * - rtl
     - 65 registers differ (merged flops)
     - pass
     - pass
   * - Skew, latency, clock slew
     - 39.2, 252, 35.4
     - 43.2, 250, 42.9
     - 43.2, 250, 42.9
   * - Power, IR drop
     - 21.36 mW, 0.15%
     - 21.39 mW
     - 21.40 mW, 0.19%
   * - Cells placed, cell area, die
     - 75,642, 10,387 um2, 18,828 um2
     - 75,485, 10,369 um2, 18,820 um2
     - same

On the ECO database every check passes but electrical: lock, design, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc,
constrained, exceptions and goals. slack and rtl read FAIL in that run only
because ``signoff/pending`` still held their rows, which are now removed.
electrical stays open: the loads of ``net7366`` (above). The rtl check now
pairs every register, so the RTL of 85556bf and a38a2b5 did what it was for.

With those rows removed (3fe3e97), a third whole run on the same ECO
database (``excerpts/node-7-eco-signoff-open.txt``) ends ``SIGNOFF OPEN
hqr_node (not signed off): 27 passed; open: electrical``, record included.

Buffering ECO
-------------

The slew misses are set by wire: the three nets over the limit in the
flow's view after the swaps (``net7366`` with 105 loads, ``net6562`` with 99,
``net6086`` with 79) spread their loads over 20 by 18 um with one buffer.
``flow/scripts/eco_split.tcl`` groups each net's loads by position (k-means,
at most 24 loads a group in the seed) and gives each group a BUFx6f at its
centre. On the swapped database it placed 14 buffers (groups of 14 to 29
loads), all legal within 1 um of their centres, and slew and setup met on
the flow's estimate. The resizer's ``insert_buffer`` crashed in the
detailed placer's legality check (SIGFPE in ``pointOffMacro``), so the
buffers are made by odb.

Routing the 17 changed nets is the hard part:

.. list-table::
   :header-rows: 1

   * - Attempt (threads)
     - What the router did
     - Outcome
   * - incremental route, all guides (5)
     - iteration 0 over the whole tile, 24.8 GB; DRT-1231 at 80% on
       ``u_columns.ant_bank[25].entry[11]_reg/D`` and
       ``u_columns.ant_bank[6].entry[14]_reg/SE``, nets no edit touched
     - stopped
   * - the same, those two nets and node-4's lost pin rerouted from the
       start (12)
     - 1,219 markers after iteration 0, 1,026 after iteration 1; DRT-1231 in
       iteration 2 on ``u_norm.u_cordic.x[1]_reg/SE``
     - second attempt reached 2,379 markers, stopped
   * - guides kept on the changed nets only (12)
     - track assignment took 825 wires, yet iteration 0 still ripped up
       held nets (636 markers at 60%, 987 at 90%) and stopped on the same
       two antenna-bank pins
     - failed

The router rips up nets beside the changed ones whether or not they have
guides, and the two antenna-bank pins fail each time their old wires are
reread. They lie in the pocket where the base route's last markers stood.

The ECO that was kept (``make hqr_node-eco`` at 615bbd8, 12 threads, 18 min 45 s
in all) holds every unchanged net as a special net for the route (its wire's
shapes copied as special wires, the wire detached and attached again
afterwards, ``HELD NETS`` in ``flow/scripts/eco.tcl``). Three more problems
had to be met on the way, each in one attempt: the router stopped on
DRT-0218 for the held nets' guides (they are now cleared), crashed while
writing back access points (SIGSEGV in ``updateDbAccessPoints``; the access
points that the base route stored are now cleared first), and left a short
between a held net's M2 and a split buffer's net that releasing the held net
could not mend (its guides, put back, stopped the router with DRT-0218). Nets
whose M1 or M2 wire lies within 0.2 um of a new cell are now routed again
from the start: 182 of them, 199 nets to route in all, 75,038 held. The
route took 7 iterations (1,216 / 255 / 168 / 6 / 1 / 1 / 0 markers, about
2.3 min each) at up to 20.7 GB.

A whole ``signoff run --record`` on that database
(``excerpts/node-7-split-signoff.txt``) reads SIGNOFF FAIL: 24 checks pass,
and routing, drc and electrical fail. electrical fails only because
``signoff/pending`` still held its row: every slew item passes now. routing
finds 182 markers of its own rules, 174 of them corner spacing on M2 to M4,
at the rerouted nets and their neighbours, and drc 33 corner-to-corner
markers (M2.S.6, M3.S.6) in its 40 windows. The router judged the rerouted
nets against special wires, which it does not hold to corner-spacing or
end-of-line rules, so it reported none.

.. list-table::
   :header-rows: 1

   * - Figure
     - node-7 ECO (swaps)
     - node-7 ECO (swaps and split)
   * - Setup at SS
     - +2.4
     - +10.1 (TT +124.2, FF +168.3)
   * - Hold (FF)
     - +5.3
     - +5.0
   * - Slew over 320 ps
     - 107 at SS, 136 at FF
     - none
   * - Router-rule markers (sign-off)
     - 0
     - 182
   * - drc markers beyond stock rules
     - 0
     - 33
   * - Skew, latency, clock slew
     - 43.2, 250, 42.9
     - 44.1, 250, 42.8
   * - Power, IR drop
     - 21.40 mW, 0.19%
     - 21.41 mW, 0.19%
   * - Cells placed, cell area
     - 75,485, 10,369 um2
     - 75,499, 10,371 um2

The tile's Liberty views written from this database differ from those of the
swaps-only database in area and in some arcs by about 1 ps (the rerouted
nets include clock nets); its LEF is the same. Run top-12 was built on the
swaps-only views.

Route with a ring of ordinary nets
----------------------------------

A fourth attempt (96c3b32's ``flow/scripts/eco.tcl`` with a ring of 1.5 um,
12 threads) left every net whose guides came within the ring of a changed
net's guides as an ordinary routed net, so that the router would hold the new
wires to every rule against it, and held the rest. The changed nets' guides
span most of the tile, so 41,943 nets stayed ordinary and 33,095 were held.
Iteration 0 took 11 min 38 s and 28.7 GB and left 3,579 markers (649
end-of-line keep-out on M3, 561 metal spacing on M2, 694 shorts), iteration
1 left about 1,900 and iteration 2 about 1,530, against 1,216 / 255 / 168 in
the held route. The router then stopped on DRT-1231 at
``u_columns.rz_bank_a[25].entry[2]_reg/SE``; a first start had stopped on
the two antenna-bank pins above. The tile's ECO keeps a ring of 0 (every
unchanged net held), and the database of 615bbd8 stays the tile's best.

Next
----

- Slew in the main flow, so that the buffering ECO is not needed. Four
  routes of the split (above) missed routing or stopped. A fanout limit of 24
  set before global placement (a flow hook, not the sign-off SDC, 96c3b32)
  split all three nets at placement in a scratch build, with setup at
  -27.0 ps against node-7's -86.5 ps there. Run node-8 takes it through the
  flow.
- Detailed route. The antenna bank's clock gates sit in one pocket, and their
  root nets carry the double-spacing rule; spreading the gates or building
  their roots without the rule should shorten the route's tail.
