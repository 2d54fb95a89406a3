node-6: tile with registered read selects, scaled wire estimate and chains ordered by clock branch
====================================================================================================

Tile RTL dd10849, flow 50a5579, 8 threads to the tree, 10 for global and
detailed route, in a build folder of its own (the top's views still come
from run node-4).

Causes and fixes
----------------

Run node-4 read +0.24 ps at global route and -40.1 ps at sign-off. Two
families made the worst endpoints there:

- ``u_lanes.g_lane[1].u_lane.read_rz`` to ``op_b[11]``: 330 ps of the path was
  the read-select decode over both lanes and its fan-out to the bank's
  multiplexers. The columns now register their read selects from the lanes'
  issue inputs, one cycle ahead (same function, same cycle).
- ``u_seq.job_cycle[8]`` to ``u_norm.sq_data`` and the CORDIC's registers
  (-39 ps): the compare for cycle 9 selects the pivot entry's read. It is now
  decoded from cycle 8 and registered.

We compared the flow's global-route estimate of node-4
(``estimate_parasitics -global_routing -spef_file``) with sign-off's SS
extraction of the same nets (``flow/scripts/rc_compare.py``)::

  estimate 3-10 fF     5675 nets  C: sum 1.021 median 1.045  R: sum 0.945 median 0.950
  estimate 10-30 fF    2238 nets  C: sum 1.020 median 1.061  R: sum 0.951 median 0.981
  clock 10-30           49 nets  C: sum 0.937 median 0.946  R: sum 0.886 median 0.883

On the 304 endpoints that both list among their 400 worst, sign-off's slack
was 21.1 ps lower (median), with the capture clock 17 ps earlier and the data
path correspondingly slower. ``flow/hqr_node/layer_rc.tcl`` scales M2 to M5
and the placement estimate by C x1.05, R x0.96; the same comparison then
leaves a median of 8.3 ps (op_b 20 ps, sq_data 24 ps), and setup repair keeps
20 ps of margin instead of 35.

Node-4's hold repair after the tree added 4,854 buffers, 2,883 on scan
inputs, because a chain stitched after placement joins flops of different
leaf clock nets. ``flow/scripts/scan_order.tcl`` restitches every chain
after the tree by leaf clock net (same flops, ports and lengths). The balance
buffer ahead of the free register tree also overshot on this run and is now
taken out when it widens the spread.

The -295 ps of hold that node-5's tree stage reported is the stock report
of the tree step, which runs before ``POST_CTS_TCL`` reads the constraints
again with the built tree: the port budgets then still count from the clock
edge, so ``scan_in[0]`` to ``in_data[0]_reg`` reads -311 ps against 289 ps of
clock latency (node-6's ``4_cts_final.rpt``). With the budgets counted from
the tree's mean arrival, hold before repair reads -72.6 ps (node-6), worst at
the chain and scan input registers.

Results
-------

::

  synthesis      73,142 cells; sign-off's rtl check on 1_synth.odb: PASS (6 of 6, 312 s)
  placement      setup +27.7 ps (worst u_seq.bank_sel to op_b[10]), 55% utilisation
  tree, old      spread 33.3 -> 43.6 ps after one balance buffer; 4,866 hold buffers; setup +20.5 after repair
  tree           balance buffer removed (spread 33.3 ps); chains: 4,493 -> 8,847 of 9,831 hops on one
                 leaf net, scan wire -5.4%; 1,468 hold buffers; setup +21.2 after repair
  global route   0 overflow; setup +21.5 ps, TNS 0; hold +12.0 ps, 0 violations; 9 slew nets mended,
                 no slew violation left (slack 50 ps against 320); 75,642 cells, 57%, SLVT 14.4%

.. list-table::
   :header-rows: 1

   * - Stage
     - node-4
     - node-5
     - node-6
   * - placement setup
     - +13.4
     - -48.0
     - +27.7
   * - hold buffers after the tree
     - 4,854 (2,883 on scan inputs)
     - 4,564
     - 1,468
   * - global route setup
     - +0.24
     - -8.1
     - +21.5 (scaled estimate)
   * - cells at global route
     - 81,280 (final)
     - 80,995
     - 75,642

The placement and global-route figures of node-6 come from the scaled
estimate, which is more pessimistic than node-4's: they are not directly
comparable.

Detailed route and sign-off
---------------------------

Detailed route took 17 iterations and 2 h 55 min at 10 threads, 26 GB::

  29,126 / 6,165 / 5,085 / ... / 123 / 48 / 17 / 17 / 17 / 1 / 1 / ... / 0 (iteration 16)

Iterations 11 to 15 stayed at one M4 spacing marker between VSS and the root
net of a gated bank clock, which carries the tree's double-spacing rule.
ORFS allows 64 iterations; a cap is worth setting for the next run.

The flow's final report (OpenRCX) read setup -18.6 ps, TNS -68 ps, hold
with no violation and one pin 0.17 ps over the slew limit. ``signoff run
signoff/hqr_node.toml`` on that database (whole run, about 12 minutes, in
the tile's own build folder at commit d83f5b2's checks, before the lock's
new die area goals were copied):

::

  FAIL  lock         1 of 2 items passed       (the die area goals were not yet copied)
  OPEN  slack        setup -0.018588 ns at SS, u_columns.ant_read_index[6] to
                     u_lanes.g_lane[1].u_lane.op_entry[31]; 9 of 19729 endpoints miss, by 0.06843 ns in all
  OPEN  electrical   slew/func/SS: 1 pin over (place7711/A 0.3202 ns);
                     slew/func/FF: 14 pins over, worst place7711/A 0.328 ns
  OPEN  rtl          65 of 10233 registers' next states differ from the RTL
  FAIL  record       setup_slack_ns and cell_area_um2 differ from runs/signoff.csv
  PASS  placement, size, structure, design, bench, grid, crossings, coverage, equiv,
        parasitics, corners, lvs, power, exceptions, constrained, clocks, sdc, gatesim,
        drc, mutants, ir, routing, goals (23 checks)

Against node-4 at sign-off: setup -40.1 to -18.6 ps (99 to 9 endpoints),
clock skew 44.7 to 39.2 ps, latency 263 to 252 ps, clock slew 35.4 ps,
hold +1.5 to +7.9 ps, cell area 10,624 to 10,387 um2, power 21.5 to 21.4
mW, IR drop 0.15%. The figures are now in ``runs/signoff.csv``.

Three findings came out of it:

- Slew. The FF misses were invisible to the flow, because the tile's SDC set
  no limit and the fast libraries allow more than 320 ps. With
  ``set_max_transition 320`` the flow's session reports exactly sign-off's
  pins; ``constraints/hqr_node/tile.sdc`` now sets it.
- rtl. The 65 registers are lane 0's ``op_rz`` and lane 1's ``op_b`` and
  ``op_entry``. Synthesis merged the bank's new copies of ``read_rz`` and the
  index parity with the lanes' ``iss_rz`` and ``iss_index[0]`` (lane 0 kept
  the bank's name, lane 1 the lane's), and the check fails exactly on the
  registers fed through a flop of the other name. equiv (final against the
  synthesised netlist) and rtl on the synthesised netlist both pass. RTL
  85556bf keeps the lane selects as two antenna flags, which synthesis no
  longer merges (checked on a synthesis of HEAD); no tile has been built
  from it.
- ECO, first form. The VT ECO (``flow/scripts/eco_vt.tcl``, only flavour
  swaps) read +16.3 ps of setup at sign-off, but routing and lvs found 33
  nets open. The flavours do not differ in their pin shapes: every R, L and
  SL cell of the kit's LEFs has the same size and pins as its twins. The
  wires were dropped by the incremental global router that the resizer runs
  in the ECO session, which destroys the detailed wires of each net it marks
  dirty. The +16.3 ps was read with those nets unextracted. A second form
  routed the swapped cells' nets again; its detailed route swept the whole
  tile (22 GB, 1,632 violations after the first iteration) and was stopped.
- ECO, third form (variant ``eco3``, commits 11ba876 and fa94a17). The
  session writes its swaps to a list, and ``flow/scripts/eco_apply.tcl``
  applies them by odb alone to a fresh copy of the routed database, with no
  router, and fails on a swap between footprints or on a net that loses its
  wire (seen to fail on a list that swapped INVx13 for INVx11). 13 swaps kept
  the wires of all 40 nets of the swapped cells. A whole ``signoff run``
  (excerpt ``excerpts/node-6-eco3-signoff.txt``) passes routing, lvs,
  parasitics, drc and clocks; setup is +0.9 ps at SS (TT +106.0, FF +153.7),
  hold +7.9 ps at FF. Still open: slew at FF on 9 pins up to 327.8 ps
  (``place7711/A``, behind an SLVT driver whose wire sets the slew), and rtl
  (the merged flops above). In the ECO session the resizer had also replaced
  the extraction of the swapped cells' nets by its own estimate (-358 ps
  where sign-off found no miss), which hid the fast corner's slew at
  ``place7711/A`` from the slew step; the session now reads the extraction
  again after the swaps (a rerun on node-6 then read setup met and swapped
  that pin's driver, leaving it at 324.7 ps, since a flavour swap cannot
  shorten the wire).

The picture is ``node-6-final.png`` (routed base database, drawn by
``runs/picture.py``). Node-6 was built by hand in a separate build folder:
``make hqr_node-cts`` at 8 threads, then ORFS's global route and detailed
route steps directly at 10 threads, then ``make hqr_node-final``, and the
ECO's ORFS steps directly. A plain ``make`` rebuilds the tile from
synthesis, since the tile's SDC, RTL and floorplan script changed after it.
