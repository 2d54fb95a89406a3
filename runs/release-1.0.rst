Release 1.0
===========

Release 1.0 is commit fb33578. At that commit one ``make signoff`` from a
fresh clone gave SIGNOFF PASS at both levels, at the release bars, and the
project's own checks passed.

Run
---

::

  git clone <project> <clean>; ln -s <build tree> <clean>/build
  cd <clean> && make signoff SIGNOFF_FLAGS=--release      # SIGNOFF_JOBS=12

The clone's build folder is a link to the build tree that the flow runs had
filled, so the stages' content stamps decide what runs. The clone's files are
newer than the tile's views, so make wrote the three views and their
corrected copies again; the ECO and stage stamps did not change, so no flow
stage ran, and sign-off judged the databases that the runs had built:

=========  ===============================================  =================
Level      Database                                          Built by
=========  ===============================================  =================
hqr_node   ``build/orfs/results/asap7/hqr_node/eco``         run node-8 with
                                                             its ECO (9439c50)
hqr_top    ``build/orfs/results/asap7/hqr_top/eco``          run top-13 with its
                                                             fourth ECO (2c4336d)
=========  ===============================================  =================

The make started at 06:09:28 UTC and took 4 h 0 min on this machine (it ended at 10:09:52 with exit 0) (15
cores, 48 GB), alone:

=================================================  ==============  ===============
Step                                               Time            Verdict
=================================================  ==============  ===============
tile views written again (three sessions)          about 4.5 min
``signoff run signoff/hqr_node.toml -j 12``        796 s           SIGNOFF PASS
``--release``                                                      hqr_node: 27
                                                                   passed
``signoff run signoff/hqr_top.toml -j 12``         10,321 s        SIGNOFF PASS
``--release``                                                      hqr_top: 29
                                                                   passed
``signoff/checks/run_all.sh``                      51 min          checks PASS
floor plan checks of both levels, routed           30 s            all passed
=================================================  ==============  ===============

The verdict lines and figures of both runs are in
``runs/excerpts/release-1.0-signoff.txt``. Neither run had a pending row
under a failing check; the two rows in ``signoff/pending`` at that commit are
the project's own (the cell count against its estimate, and the IR share
check, which this make then ran).

Not applicable in the clone: ``lock``. The clone stands where the locked
limits cannot be reached, so sign-off compared nothing there. At the same
commit ``signoff lock`` in the project's working tree reads LOCK PASS (0 of 2
locked files missing or changed), and the tile's whole ``--release`` run in
the working tree one commit earlier (d712703, which differs only in the
Makefile's ``SIGNOFF_FLAGS``) passed ``lock``. A later release should be cut
from a clone beside the working tree, where sign-off finds the lock.

Sign-off figures
----------------

============================  ==============  ===============================
Figure                        hqr_node        hqr_top
============================  ==============  ===============================
setup slack, SS               +11.7 ps        +60.8 ps
hold slack, FF                +6.5 ps         +2.07 ps (feeder 3's entry 7,
                                              bit 47, into its SRAM)
power                         21.15 mW        280.35 mW
static IR drop                0.16%           1.08% VDD, 0.92% VSS at the
                                              bump sites
drc windows judged            40 of 196       1,042 of 5,208
cells (size check)            73,200 at       31,087 at synthesis, the tiles
                              synthesis       aside
============================  ==============  ===============================

The ``record`` check compared each level's main figures with
``runs/signoff.csv`` (21 of 21 and 18 of 18 within 2%), so the release
judged the same databases that the recorded runs had.

Project checks
--------------

``signoff/checks/run_all.sh`` on the two runs' outputs, three flat sessions
at a time (``runs/excerpts/release-1.0-checks.txt``), every check PASS:

========================  ======  ======  ======
Check, ps                 SS      TT      FF
========================  ======  ======  ======
flat setup, func          +11.7   +136.4  +186.4
flat hold, func           +30.6   +16.1   +2.1
flat setup, shift         +464.8  +594.3  +672.6
flat hold, shift          +30.6   +16.1   +2.1
insertion, hierarchy      547.7   448.8   395.4
skew, hierarchy           80.9    65.7    62.2
========================  ======  ======  ======

- ``vt_share``: SLVT 16.48% of the tile's 76,422 cells, 5.86% of the top's
  own 43,604, 15.77% of the chip's 654,980 (at most 32%).
- ``scan_shift``: the tile's 4 chains, and all 38 of the top (32 through the
  tiles, 6 of its own), each of the expected length and inversion, 2,588
  cycles at 5 ns.
- ``ir_share``: tile 0.161% against its share of 0.5%, top 1.079% against
  1.5%, 1.240% in all against 2%.

The floor plan checks (``make check-floorplan-hqr_node
check-floorplan-hqr_top CHECK_STAGE=6_final``) passed on both routed
databases: outline, macros, channels, chains traced against their reports,
routing layers and supply pins.

Open at the release
-------------------

- ``signoff/pending``: the cell count, 73,200 a tile at synthesis against the
  estimate of 28,000 (no limit is missed). The IR share row was removed once
  this make's ``ir_share`` check passed.
- The top's stages up to its route read the tile's views with the output
  capacitance that ``flow/scripts/view_outputs.py`` removes for the ECO, the
  sign-off and the hand-off; one set of views for every stage needs the top
  rebuilt from synthesis.
- The far clock gate clones of the top have their cause found
  (``runs/top-13.rst``, Cause of the far clock gate clones) and no fix in the
  flow; the ECO moves the worst one.
- The tile's view leaves out the tile's wire from each output's port buffer
  to its pin, so the views without output capacitance that the top's ECO,
  its sign-off and the hand-off read are optimistic for setup at the south
  outputs by 63 ps on average and up to 135 ps (``make handoff-boundary``
  at SS on this release's outputs; ``runs/boundary_path.tcl`` traced one
  path, ``runs/excerpts/release-1.0-boundary-path.txt``). The top's sign-off
  timing rests on those views; the project's flat timing, which reads every
  copy's own parasitics, passes in func and shift at SS, TT and FF.
- The bench gaps and the mutant triage of ``doc/plan.rst`` stand as written.
