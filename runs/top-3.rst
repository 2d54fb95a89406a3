top-3: top placement with the second merge stage and the reset copies
====================================================================

Trial placement of the top (RTL 6a2b467) in a scratch work area with the
views of the node-2 tile, 4 threads, to judge the RTL changes that run top-2
asked for: a second response merge stage in the reflector port and one
second-stage reset register for each unit.

::

  worst_slack_slow_ps  -87.9    (run top-2: -184.6)
  tns_slow_ps          -87.9    (run top-2: -3837.6)

  slack    depth unit  startpoint                    endpoint
  -87.9    8     top   u_rows_in.rows_tready_reg/QN   rows_tready

The merge path (-123 ps in top-2), the reset fan-out (-64 ps) and the
register port's counter (-9 ps) are gone; every other endpoint is positive.
The one failing path is a port register placed far from its pin. In this
run the port-register placement script held no register, because it looked
for plain flops while the scan swap had already turned them into SDFH
cells; the fix (commit 33ec3f3) finds 390 port registers and holds each
beside its pin through global placement.
