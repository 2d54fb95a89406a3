views-1: the tile's sign-off views, and flat timing's port capacitance
=====================================================================

Commit: the one that adds this record (views, checks and records), on the
databases of release 1.0 (fb33578): node-8's ECO and top-13's fourth ECO. No
flow stage ran. Times are on this machine, 2026-12-27.

Why
---

Release 1.0's boundary run (``make handoff-boundary``, SS) found the tile's
view optimistic against flat timing by about 30 ps of setup on the chain and
the south inputs and by 63 ps on the south outputs. The view that the top's
sign-off read was the corrected one, without output capacitance.

Causes, each measured on the signed tile in ``sta`` with sign-off's
libraries, netlist and parasitics
----------------------------------------------------------------------

- ``write_timing_model`` sets the SDC's derates aside. The SS view written
  with the derates and with all four set to 1.0 came out byte for byte the
  same. The top derates the view's delay arcs (378.8 ps = 1.05 x 360.8 ps on
  ``u_node_3/refl_data[5]``), but not its setup and hold checks, so every
  input margin lacked the tile's own 5% on its data and clock paths:
  18 to 22 ps of setup and of hold at SS, 13 to 16 at TT, 10 to 12 at FF.
- The views were written with no driver and no transition on the inputs, so
  the tile's clock tree and first cells switched faster than under the top.
  The top gives the tiles' clock pins 62.9 ps of transition at SS, 57.0 at TT
  and 54.8 at FF (medians over the eight copies, ``runs/view_context.tcl``
  and ``.py``).
- Each output arc's table, read at the pin's own capacitance, is the
  output's latest arrival with the tile's net behind it: for
  ``chain_out_data[5]`` at FF, 204.54 ps from the table at 0.2564 fF against
  204.539 ps of arrival. The corrected views, with the capacitance at zero,
  so ran early by the tile's own output net.
- The arc follows the output's latest path for setup and for hold alike: 6
  to 10 ps later than its earliest at FF.
- Flat timing lost the capacitance on the tile's port nodes. After the top's
  SPEF, a copy's read with ``read_spef -path`` makes the port node the top's
  own node at the pin, and the tile's capacitors on it were dropped: the flat
  net of ``u_node_3/refl_data[10]`` held 4.644 fF of wire, where the tile's
  net carries 16.32 fF, 13.94 of it on its port node. 286 port nets of the
  tile have capacitance on that node, 29 of them more than 1 fF, 20 of those
  ``refl_data`` bits.

Changes
-------

- ``flow/scripts/signoff_views.tcl`` writes each corner's view in a session
  of its own from the tile's sign-off outputs, with each input at its
  transition under the top (Makefile ``VIEW_SLEWS_*``) and no driving cell.
  In the same session it reads every input's setup and hold margin from its
  port slack, with the derates and without, and every output's latest and
  earliest arrival.
- ``flow/scripts/view_margins.py`` checks that the margins without derates
  equal the model's own (within 0.000 ps on all 139 inputs at every corner)
  and that each arc at the pin's capacitance equals the latest arrival
  (0.000 ps on all 145 outputs), then writes the derated margins, and at FF
  moves each arc to the output's earliest path (6.0 to 10.1 ps sooner).
  Tests: ``tests/flow/test_view_margins.py``.
- The top's sign-off (``signoff/hqr_top.toml``) and the hand-off read these
  views; ``make signoff`` writes them between the two levels' runs. The
  top's flow stages and its ECO keep their views, since changing those reruns
  them.
- ``signoff/checks/spef_ports.py`` copies the tile's SPEF with each port
  node's capacitors on a new inner node of its net, joined by 0.001 ohm, and
  flat timing (``load_flat_design``) reads that copy. The flat net of
  ``u_node_3/refl_data[10]`` then holds 16.474 fF of wire: the tile's
  16.32 fF and the top's 0.154 fF. Tests: ``tests/flow/test_spef_ports.py``.

Results
-------

The top's sign-off checks that read the tile's views, on top-13's fourth
ECO database with the sign-off views (``excerpts/views-1-signoff.txt``,
20 min at 8 threads, then 21 min for macros and levels)::

  PASS  parasitics, electrical, slack (36 of 36), corners (11 of 11),
        exceptions, constrained, clocks (16 of 16), sdc, macros (11 of 11), levels
  figures: setup_slack_ns=0.060777 hold_slack_ns=0.002069

These are release 1.0's figures: the worst setup and hold paths of the top
touch no tile pin.

The project's checks (``signoff/checks/run_all.sh``) with flat timing that
keeps the tile's port node capacitance, on release 1.0's sign-off outputs
(``excerpts/views-1-checks.txt``, 29 min): every check passes, and the worst
flat setup and hold at every corner and mode are release 1.0's to 0.1 ps
(setup +11.7 ps at SS inside tile 1, hold +2.1 ps at FF into feeder 3's
SRAM).

The tile's views against flat timing (``make handoff-boundary``, flat with
the port node capacitance kept, ``excerpts/views-1-boundary.txt``). Mean of
the Liberty slack less the flat slack over each group's pins, in ps, where a
positive value means the view is optimistic:

======================  =======================  ======================
Group                   Corrected views          Sign-off views
                        (release 1.0's top       (this run)
                        sign-off), SS setup /    SS setup /
                        FF hold                  FF hold
======================  =======================  ======================
chain in                31.3 / 13.9              -2.8 / 2.3
chain out               30.3 / 12.6              -6.0 / 3.7
south in                27.6 / 11.2              0.9 / 0.9
south out               68.5 / -22.2             -5.3 / 2.4
======================  =======================  ======================

The largest single errors left are 42 ps of setup on a chain input at SS
and 65 ps of setup on a south output at FF, on pins with long wires inside
the tile. SS hold and FF setup remain optimistic by 18 to 22 ps and 5 to
9 ps on average on the outputs' groups, the spread between their latest
and earliest paths. The views were written twice from the same scripts and
came out byte for byte the same.

The top's whole sign-off at the release bars, ``signoff run
signoff/hqr_top.toml --release -j 12`` in the working tree at 0f8e5d9, on the
same database with these views (``excerpts/views-1-top-release.txt``,
2 h 54 min)::

  SIGNOFF PASS hqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  setup_slack_ns=0.060777 hold_slack_ns=0.002069 power_mw=280.35

Its lock check compared the locked limits and passed, where release 1.0's
clone read it as not applicable. The mutants left release 1.0's survivors
(top 3, 9, 97, 101, 104, 105 and 106, triaged in ``doc/plan.rst``). The
tile's own sign-off was not rerun, since nothing that it reads changed; the
top's levels check read release 1.0's PASS of the tile on the same GDS and
RTL.

Open
----

- One ``make signoff`` from a clean checkout has not been run with these
  views. It takes about 4 h (tile 14 min, views 3 min, top 2 h 54 min, the
  project's checks 51 min).
