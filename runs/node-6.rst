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
comparable. Detailed route, the final report and sign-off are recorded below
once they have run.
