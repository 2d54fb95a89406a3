top-8-flat: flat timing and the clock tree over the hierarchy of run top-8
==========================================================================

The project's flat checks (``signoff/checks/flat_timing.tcl`` and
``clock_tree.tcl``) were run on the sign-off outputs of run top-8
(``build/signoff/hqr_top``, the same database and netlist as the flow's
``6_final``) and of the routed tile of run node-4 (``build/signoff/hqr_node``,
likewise its ``6_final``). Each of the eight tile copies reads node-4's own
sign-off extraction (``parasitics/CORNER.spef``) with ``read_spef -path``,
after the top's. Beside it, the tile was timed alone in a session set up as
sign-off's own: node-4's ``6_final.odb``, the same SS extraction,
``constraints/hqr_node/func.sdc`` with ``SIGNOFF_MODE=func``, propagated
clocks and OCV. Both ran at two threads, one session at a time.

Cause
-----

Run top-7's flat run read -89.8 ps of setup at SS with endpoints inside the
tiles at -84 ps, such as ``u_node_0/u_scale.u_recip.divisor_3[37]_reg``.
Those endpoints are the heads of the tiles' four scan chains (``in_data[0]``,
``op_entry[1]``, ``divisor_3[37]`` and ``ant_bank[20].entry[1]``), and their
worst paths start at the top's ``scan_in`` ports, not at tile registers:
top-7's worst ran from ``scan_in[0]`` into ``u_node_0/in_data[0]_reg/SI``,
and on top-8 the flop named above is reached from ``scan_in[2]`` at
-157.4 ps. The tile alone times that flop from its own ``scan_in[2]`` pin at
+64.9 ps and from its registers at +165.7 ps. The figure was therefore a
top-level scan input path, and no tile path was timed worse in the flat
run.

On register-to-register paths inside a tile the flat run and the tile's own
run agree. The tile's worst path (``u_lanes.g_lane[1].u_lane.read_rz_reg``
to ``op_b[11]_reg``) reads -40.1 ps alone and -40.1 ps in each of the eight
copies, and the tile's 20 worst pairs agree to 0.1 ps in every copy. The
top's tree makes both clock paths later by about 250 ps, but the common
point of launch and capture is the tile's ``clkbuf_0_clk_regs``, two buffers
past the tile's clock pin, so CRPR returns the whole spread of the top's
derated tree. The scripts needed no fix. The flat loader now sets OCV, CRPR,
recovery and removal and gated-clock checks itself, as sign-off's sessions
do, in place of relying on the timer's defaults, which were the same.

Breakdown
---------

Worst tile path at SS in mode func, tile 0 of the flat run against the tile
alone (ps). "Entry" is the input of the tile's first clock buffer
(``hqr_clock_balance_18959/A``). Alone, the path up to it is the driving
cell that the tile's SDC puts on its ``clk`` port.

=====================================  ========  ========  ===========
Component                              Alone     Flat      Flat - alone
=====================================  ========  ========  ===========
launch, clk to entry (late)            22.8      277.5     +254.7
launch, entry to register (late)       270.0     277.3     +7.3
capture, clk to entry (early)          19.8      240.3     +220.5
capture, entry to register (early)     230.3     236.8     +6.5
CRPR credit                            13.5      48.4      +34.9
data path, CLK to D                    955.7     955.7     0.0
library setup time                     25.1      25.1      0.0
setup uncertainty                      30.0      30.0      0.0
slack                                  -40.1     -40.1     0.0
=====================================  ========  ========  ===========

- Clock latency. The top's trunk reaches the tiles' entries at 274.8 to
  287.6 ps late and 237.9 to 249.7 ps early. The tile's own tree is 7 ps
  slower in the flat run, all of it in its first two buffers, because the
  trunk leaf gives the entry 81 to 85 ps of slew where the driving cell of
  the tile's run gives 50 ps. Both buffers lie above the common point.
- CRPR. On in both sessions (``sta_crpr_enabled`` 1, same-pin mode, OCV).
  The credit is the late-early spread at ``clkbuf_0_clk_regs/Y``: 376.9 -
  328.4 = 48.4 ps in the flat run, 13.5 ps alone. The common point is below
  the tile pin in every copy (CRPR 48.1 to 49.1 ps).
- Parasitics. Every copy reads ``build/signoff/hqr_node/parasitics/SS.spef``,
  the file that the tile's sign-off session reads. Data path delays match to
  0.1 ps in all eight copies. The trunk buffer ``hqr_trunk_leaf_0`` drives the
  clock pins of tiles 0 and 1 over 32.1 fF of wire, and that wire's delay
  to the entry (25 ps) is counted in the top's part above.
- Derates. Both SDCs apply 0.95 and 1.05 to every cell and net delay, and
  the flat session derates the top's trunk too (``hqr_trunk_root`` 20.9 ps
  late, 18.5 ps early). The SRAM's 10% applies to no tile path.
- Uncertainty. 30 ps for setup and 8 ps for hold in both SDCs.

Worst tile endpoints
--------------------

Setup endpoints with negative slack at SS in mode func, by where their
worst path starts:

=========================================  =========  =========  =================================================
Paths                                      Endpoints  Worst ps   Worst path
=========================================  =========  =========  =================================================
inside one tile                            808        -40.1      ``read_rz_reg`` to ``op_b[11]_reg``, every copy
from top ports                             18         -297.0     ``scan_in[4]`` to ``u_node_1/in_data[0]_reg/SI``
from a tile to top ports                   3          -27.9      ``u_node_5`` to ``scan_out[20]``
=========================================  =========  =========  =================================================

The tile-internal endpoints are 101 in each copy against 99 in the tile's
own run. Of each copy's 101, 77 read the tile's own slack to 0.05 ps, and
24 are clock gate enables (``u_columns.rz_bank_b[*].u_gate.u_icg/ENA``)
that read 1.4 ps worse, two of which pass alone by 0.04 and 0.19 ps. The
gates hang on the tile's second clock tree (``clkbuf_0_clk``), which leaves
the tile's clock pin beside the registers' tree. Their common point with the
launching register is therefore the tile's ``clk`` port when the tile is
alone, where the timer credits nothing, and the trunk's last buffer
(``hqr_trunk_leaf_0/Y``, CRPR 33.9 ps) in the flat run, which leaves the
spread of the top's wire into the tile uncredited. This is the clock
structure, not a fault of either session. The worst paths, alone and flat,
are the same in every copy:

==============================================  =============================================  ======  ======
From                                            To                                             Alone   Flat
==============================================  =============================================  ======  ======
``u_lanes.g_lane[1].u_lane.read_rz_reg``        ``u_lanes.g_lane[1].u_lane.op_b[11]_reg``      -40.1   -40.1
``u_seq.job_cycle[8]_reg``                      ``u_norm.sq_data[23]_reg``                     -39.1   -39.1
``u_lanes.g_lane[1].u_lane.read_rz_reg``        ``u_lanes.g_lane[1].u_lane.op_b[23]_reg``      -38.9   -38.9
``u_seq.job_cycle[8]_reg``                      ``u_norm.u_cordic.r_imag[7]_reg``              -38.7   -38.7
``u_lanes.g_lane[0].u_lane.read_index[0]_reg``  ``u_lanes.g_lane[1].u_lane.op_entry[30]_reg``  -37.6   -37.6
``u_seq.bank_sel_reg``                          ``u_lanes.g_lane[1].u_lane.op_entry[24]_reg``  -35.0   -35.0
==============================================  =============================================  ======  ======

Hold inside a tile reads +21.8 ps alone and +21.0 to +21.1 ps flat
(``u_scale.head_re[13]_reg`` to ``u_columns.rz_bank_b[28].entry[26]_reg/SI``).

The worst flat path, from ``scan_in[4]``, reads -151.9 ps at the top's
sign-off, where the tile is its Liberty view and the path ends at the tile's
``scan_in[0]`` pin. The flat run reads 145.1 ps more. Of that, 8.3 ps is the
reference of the port budget, the mean clock arrival over every register
(544.3 ps flat, 536.0 ps over the top's own registers in the top's run). The
rest lies inside the tile: 400 ps through the unbuffered top wire and the
tile's first hold buffer at 785 ps of slew, then eight more buffers
(228 ps), which the view's setup of 4.4 ps at that pin does not cover. The
fix is the buffering of the top's scan inputs (row ``hqr_top:slack``).

Checks by corner
----------------

``signoff/checks/flat_timing.tcl`` and ``clock_tree.tcl --clock clk`` with
``CHECK_OUT=build/checks_flat8``:

::

  flat_timing: hqr_top with 8 copies of hqr_node, mode func, corner SS
  check    worst_ps       tns_ps  violators  worst path
  setup      -297.0     -14857.2        829  scan_in[4] -> u_node_1/in_data[0]_reg/SI
  hold         -9.1         -9.1          1  u_rows_in.stage_valid[2]_reg/QN -> g_feeder[5].u_feeder.credit_return_reg/SI

  clock_tree: hqr_top with 8 copies of hqr_node, mode func, corner SS
  scope      registers from            min_ps    max_ps   skew_ps  limits
  u_node_0        9816 pin 258.9        227.9     272.9      45.0  350, 80
  u_node_5        9816 pin 268.6        228.5     273.5      45.0  350, 80
  own             8840 port             461.2     530.4      69.2
  macros            16 port             490.2     530.4      40.2
  hierarchy      87368 port             461.2     542.2      81.0  600, 100
  clock_tree PASS

=============  =========  ========  =========  ==========  ================  ==========
Mode, corner   Setup ps   Hold ps   Tile pins  Tile skew   Insertion (600)   Skew (100)
=============  =========  ========  =========  ==========  ================  ==========
func, SS       -297.0     -9.1      256-269    45.0        542.2             81.0
func, TT       -168.5     -8.6      220-231    37.7        439.3             61.2
func, FF       -83.4      -14.3     201-212    32.8        382.2             53.6
shift, SS      +501.5     -9.1      256-269    45.0        542.2             81.0
shift, TT      +622.5     -8.6      220-231    37.7        439.3             61.2
shift, FF      +696.2     -14.3     201-212    32.8        382.2             53.6
=============  =========  ========  =========  ==========  ================  ==========

Insertion is the latest mean arrival at any register of the hierarchy (tile
registers, the top's own and the SRAM clock pins) after the clock edge at
``clk``. Inside a tile the registers lie 273 ps after the tile's pin at SS
(limit 350). The clock tree check passes in every mode and corner, against
run top-7's 605.4 ps and 131.2 ps at SS, and its row in ``signoff/pending``
is removed. The SDC sets no clock path slew limit, so none is held here.

In mode func, setup fails at SS on 808 tile-internal endpoints (the tile's
own -40.1 ps, row ``hqr_node:slack``), 18 paths from top ports and 3 to top
ports. At TT and FF 6 and 1 endpoints fail, worst on the same scan input.
Hold misses by 9.1 ps at SS and 8.6 ps at TT on one top path, and by 14.3 ps
at FF on 73 endpoints (worst from feeder 7's entry register into its SRAM's
``wd_in[2]``), the worst figures of the top's own sign-off (64 endpoints at
FF there). In mode shift setup
passes at every corner and hold is as in mode func.

The checks now take ``CHECK_OUT`` for their reports and run-time libraries
and ``CHECK_THREADS`` for the timer, so that these runs left
``build/checks`` as it was. The planted faults (``faults.sh``) were not run
again after the loader's change.
