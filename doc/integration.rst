Integration notes
=================

``hqr_top`` is a hard block of 1231.2 x 412.0 um that holds eight copies of
the node tile ``hqr_node`` in a row from west to east, with the feeder and
reflector SRAMs beneath them. These notes give what chip integration needs to
place the block and close timing and power around it. Ports, registers and
protocols are specified in ``doc/interface.rst``, the arithmetic, floorplan
and clocking in ``doc/plan.rst``.

Every figure names the run that produced it. Both levels are signed off in
release 1.0 (``runs/release-1.0.rst``): the tile of run node-8 with its ECO
(``runs/node-8.rst``) and the top of run top-13 with its fourth ECO
(``runs/top-13.rst``), each SIGNOFF PASS at the release bars. The tile's
pins, slots and scan chains below are node-8's. The top's pins, clocks,
power and IR figures are those of the release run and of ``make handoff`` on
its outputs, and the tile's Liberty views and the boundary figures those of
run views-1 on the same outputs (``runs/views-1.rst``); the mean
clock arrivals at the port registers, from which the budgets count, are
top-13's second ECO's; the later ECOs changed the tree only at one clock
gate clone.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
databases that ``make signoff`` judges. It runs no flow stage, so both
databases must exist. The source folders are ``hqr_node_HANDOFF_FROM`` and
``hqr_top_HANDOFF_FROM``, by default each level's signed database (the
both levels' ECO variant ``eco``; ``hqr_node_SIGNED`` and
``hqr_top_SIGNED`` in the Makefile). On node-4 and top-8 the whole
build took 8 min 41 s at two threads, and a rebuild after a change of the
tile's views 4 min 37 s. On release 1.0 the tile's files were up to date
and the top's took about 10 min at four threads. At ba18481 (run views-1) it copied the tile's
sign-off views and rewrote the top's two SDC files in 4 min at eight threads. ``build/handoff/manifest.txt`` lists the commit,
the sources and a checksum of every file.

=====================================  ===================================================
File (under ``build/handoff/``)        Contents
=====================================  ===================================================
``LEVEL/LEVEL.odb``, ``.gds``          final database and stream of each level, copied
``LEVEL/LEVEL.v``, ``.pg.v``           netlist without and with supplies, written from the
                                       database (taps, fill and decaps left out)
``LEVEL/LEVEL_SS.spef`` (TT, FF)       parasitics at each sign-off corner
``LEVEL/LEVEL_func.sdc`` (``shift``)   each mode as sign-off reads it (below)
``hqr_node/hqr_node.lef``              tile abstract
``hqr_node/hqr_node_slow.lib``         tile timing view at SS; ``typical`` TT, ``fast`` FF
``hqr_top/hqr_top.lef``                top abstract
``LEVEL/LEVEL_pins.csv``               pin order (below)
``hqr_node/hqr_node_slots.rpt``        slot placement of the routed tile (below)
=====================================  ===================================================

- The SPEF files are sign-off's own extraction when its layout is byte for
  byte the handed-off database, and otherwise the flow's RCX
  (``LEVEL/parasitics.txt`` says which). For release 1.0 they are
  sign-off's. ASAP7 has one extraction rule set, so the three corners' files
  are the same.
- The tile's LEF is the abstract of its final database (the Makefile's TILE
  VIEWS). Its Liberty views are the sign-off views (SIGN-OFF TILE VIEWS,
  ``flow/scripts/signoff_views.tcl`` and ``view_margins.py``, run views-1),
  which the top's sign-off reads too. Each is written in a session of its
  own, one corner each, from the tile's sign-off netlist and extraction with
  the libraries that sign-off reads, and without ``set_driving_cell``, whose
  delay the model would fold into every arc. Every input pin carries the
  tile's 320 ps slew limit.
- Each input is characterised at the transition that the top gives it, the
  median over the eight copies' pins of top-14's routed database, before its
  ECO, with sign-off's extraction (``runs/view_context.tcl``). The tiles'
  scan inputs are driven by the top's input buffers (BUFx2), which gives
  them 58 to 85 ps at SS:

  ==========  =====  ===========  ========  =====  ==========  ========
  Corner      clk    chain_in_*   rows_*    rst_n  scan_in*    scan_en
  ==========  =====  ===========  ========  =====  ==========  ========
  SS (ps)     62.7   16.5         70.7      48.3   62.7        101.9
  TT (ps)     56.8   11.1         44.7      31.0   46.1        78.7
  FF (ps)     54.7   8.3          31.5      22.4   39.2        64.6
  ==========  =====  ===========  ========  =====  ==========  ========

- The input pins' setup and hold margins include the tile's 5% derates, which
  ``write_timing_model`` sets aside: they add 18 to 22 ps to each margin at
  SS, 13 to 16 at TT and 10 to 12 at FF. A top that reads the view derates
  its delay arcs itself, but not its checks.
- The output pins keep the capacitance of the tile's own net: each arc's table,
  read at that capacitance, is the output's arrival with the net behind it.
  A Liberty arc has one table for setup and hold, so at SS and TT each arc
  follows the output's latest path and at FF its earliest, 6 to 10 ps
  sooner. A top that times setup at FF or hold at SS through these views
  counts that spread in its favour; at the tile's pins FF setup has over
  200 ps and SS hold over 50.
- The top's flow stages read the views as ``write_timing_model`` writes them
  (TILE VIEWS), and its ECO copies without output capacitance (CORRECTED
  TILE VIEWS), since changing either reruns those stages.
- The SDC files hold ``scan_en`` by case analysis (0 in func, 1 in shift) and
  state each port budget against a register clock pin (``-reference_pin``),
  the one nearest the mean clock arrival at SS, TT and FF. The flow's own
  constraints leave ``scan_en`` free instead.
- The SRAM ``fakeram_256x64`` is an abstract. The top's GDS holds no layout
  for its 16 instances, which must be merged from the memory's own stream.

Outline and pins
----------------

Signal pins stand on the die edge, 0.3 um deep. ``LEVEL_pins.csv`` gives every
pin shape with its side, its order along the side (west and east from the
south end, north and south from the west end), layer, centre and size. It is
written by ``flow/scripts/handoff_pins.py`` from the final database. Supply
straps are listed with side ``interior``.

============  ======================  =========================================
Level         Outline (um)            Layers
============  ======================  =========================================
tile          137.214 x 137.160       signals M1 to M5, pins on M4 (west, east)
                                      and M5 (south)
top           1231.200 x 412.020      signals M1 to M7, supply M8 and M9, pins on
                                      M4 (west, east) and M5 (north, south)
============  ======================  =========================================

Tile pins (node-8):

=======  ========================================================  ==============
Side     Pins, in order                                            Span (um)
=======  ========================================================  ==============
west     ``chain_in_data[0:63]``, ``chain_in_valid``,              y 3.324 to
         ``chain_in_tag[0:3]``, pitch 1.920                        133.836
east     ``chain_out_*``, each at the height of its ``chain_in``   as west
south    ``scan_en``, ``rows_start``, ``rows_tag``,                x 1.548 to
         ``rows_valid``, ``rows_data``, ``clk`` (x 68.124),        135.660
         ``rst_n``, ``refl_valid``, ``refl_data``,
         ``stat_job_done``, ``stat_busy``
north    ``scan_in[0:3]``, ``scan_out[0:3]``, pitch 0.960          x 65.244 to
         (from run node-7 on)                                      71.964
=======  ========================================================  ==============

Top pins (top-13, the same places as top-8's):

=======  ========================================================  ==============
Side     Pins, in order                                            Span (um)
=======  ========================================================  ==============
west     ``chain_in_data[0:63]``, ``chain_in_valid``,              y 186.012 to
         ``chain_in_tag[0:3]``                                     316.524
east     ``chain_out_*``, at the same heights                      as west
north    register port (``reg_ack``, ``reg_addr``, ``reg_clk`` at  x 16.812 to
         x 84.156, ``reg_rdata``, ``reg_req``, ``reg_rst_n``,      1214.268
         ``reg_wdata``, ``reg_write``), ``scan_en``, ``clk`` at
         x 614.652, ``rst_n``, reflector port; the 38 ``scan_in``
         and ``scan_out`` pins are spread among them
south    ``rows_tdata``, ``rows_tdest``, ``rows_tlast``,           x 549.852 to
         ``rows_tready``, ``rows_tuser``, ``rows_tvalid``          681.372
=======  ========================================================  ==============

Two chips chain across a 128-antenna panel. A second chip placed east of
the first, at the same height, meets its ``chain_out`` pins with its own
``chain_in`` pins bit for bit. The second chip runs with ``CTRL.chain_first``
= 0 and takes the job numbers from the first chip's ``chain_out_tag`` on its
``chain_in_tag``. A beat takes 3 cycles from ``chain_in`` to tile 0 and one
from tile 7 to ``chain_out``, so a job leaves a chip 8 L + 4 cycles after it
arrived (3260 cycles at two lanes, top bench).

Clocks
------

``clk`` enters at the middle of the north edge and ``reg_clk`` near its west
end. The top's trunk reaches each tile's ``clk`` pin, and the tile's own tree
starts there. Insertion is the mean of the early and late arrival, so the 5%
derates cancel.

=====================================  ==============  ==============  ==============
Insertion (ps), run                    SS              TT              FF
=====================================  ==============  ==============  ==============
``clk`` port to the top's own          466.8 to 526.3  383.2 to 426.2  333.2 to 376.2
registers (8,840), flat
``clk`` port to the SRAMs' clock       493.5 to 526.3  398.8 to 425.7  347.6 to 371.5
pins (16), flat
mean of the top's port registers,      497.8           402.3           351.2
sign-off of top-13's second ECO
``reg_clk`` port to its registers,     167.8           137.6           122.4
mean, sign-off of top-13's second ECO
``clk`` port to the tiles' ``clk``     259.3 to 280.9  222.5 to 242.5  204.0 to 223.0
pins, flat
tile pin to tile registers, flat       217.6 to 266.8  162.1 to 206.4  129.3 to 172.4
(every copy)
``clk`` port to every register, flat   466.8 to 547.7  383.2 to 448.8  333.2 to 395.4
=====================================  ==============  ==============  ==============

The rows marked flat are ``signoff/checks/clock_tree.tcl`` in func on the
outputs of release 1.0 (top-13's fourth ECO on node-8). Each tile has 48.9 ps
of skew at SS (44.0 at TT, 42.8 at FF), and the hierarchy has 547.7 ps of
insertion and 80.9 ps of skew at SS, within 600 and 100 at every corner.
Shift mode passes as well. The worst clock slew on the tree is 214.8 ps at
SS, at the input of a clone of a clock gate tap.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers (top-13 at SS: 497.8 ps for ``clk``,
167.8 ps for ``reg_clk``). Every port is registered at the top. Inputs are driven by a
BUFx4 and outputs load 5 fF in both modes. Every minimum is 0.

==========================================  =========  ===========  ===========
Ports                                       Clock      func (ps)    shift (ps)
==========================================  =========  ===========  ===========
``chain_in_*``                              clk        450          450
``chain_out_*``                             clk        400          400
``rows_t*`` in, ``rows_tready`` out         clk        500          500
``refl_req_*`` in, ``refl_req_ready``,      clk        450          450
``refl_rsp_*`` out
``rst_n``                                   clk        500          500
``reg_*`` in and out                        reg_clk    5000         2500
``scan_en``, ``scan_in/out[0:36]``          clk        500          500
``scan_in[37]``, ``scan_out[37]``           reg_clk    2500         2500
==========================================  =========  ===========  ===========

In func ``clk`` is 1.0 ns and ``reg_clk`` 10 ns. In shift both are 5.0 ns.
``reg_clk`` and ``clk`` are asynchronous, and each crossing inside the block
is bounded to one core cycle. Chip integration must treat the two clocks as
asynchronous.

Inside the top, the tile's own constraints give each chain port 515 ps
outside the tile (455 ps inside) and each south port 620 ps outside, with
-25 ps for hold on each side.

Power
-----

==========  ============================================  =====================
Level       Supply pins                                   Static IR drop
==========  ============================================  =====================
tile        VDD and VSS, 45 each, M5 straps 0.12 um       0.16% at its M5 pins
            wide, 2.976 um apart, over the whole height   (share 0.5%), node-8
top         VDD and VSS, 77 each, M9 straps 1.6 um wide,  1.08% VDD, 0.92% VSS
            16 um apart, over the whole height            (share 1.5%), top-13
                                                          fourth ECO
==========  ============================================  =====================

The 2% limit is shared as 0.5% in the tile and 1.5% at the top, since the
drops add. Both levels meet their shares, and together they reach 1.24%.
The top's figures come from sign-off's ir check on top-13's fourth ECO in
release 1.0, with 280.35 mW in all (each tile at the 21.15 mW of node-8's own
run, each SRAM at 3 mW). The project's ``ir_share`` check read both levels'
reports of that release and passed: 0.161% + 1.079% = 1.240% against 2%.
The top's drop map is ``runs/top-13-drop.png``, the tile's
``runs/node-8-drop.png``.

The top's drop is taken with the chip fed only at its bump sites
(``signoff/hqr_top.bumps.toml``, written by ``flow/scripts/bump_sources.py``
from the final database): 16 um pads on a 25 um checkerboard over the die,
VDD where i + j is even and VSS where it is odd, site (i, j) at (12.5 + 25 i,
12.5 + 25 j) um from the lower left corner, wherever the pad lies wholly
inside the die. That gives 392 VDD and 392 VSS bumps, each landing on the M9
straps of its rail under its pad. A chip whose bumps differ must run the
drop again. The tile's power at sign-off is 21.15 mW (node-8).

Register port and resets
------------------------

- ``reg_clk`` runs at up to 100 MHz. The host holds ``reg_write``,
  ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high, and waits
  for ``reg_ack`` to rise before it drops ``reg_req`` and for ``reg_ack`` to
  fall before the next request. ``reg_rdata`` is valid while ``reg_ack`` is
  high.
- ``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and
  synchronous to their own clocks, and are timed as inputs of those clocks
  (budgets above). ``rst_n`` lasts at least 48 ``clk`` cycles and at least
  four ``reg_clk`` periods plus 8 ``clk`` cycles, and ``reg_rst_n`` at least
  4 ``reg_clk`` cycles.
- Either reset may be asserted alone. The outcome for an access in progress
  is given in ``doc/interface.rst``.
- ``rst_n`` passes the top's port register and one second-stage register for
  each unit, then one register in each tile.

Scan
----

Chains follow the clock domain, and every chain runs from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 200 MHz with ``scan_en`` high, which is also
the clock gates' test enable. The lengths below are those of the chain
reports of node-8 and top-13.

===================  ========  =====  ===========  ===========================
Chains               Clock     Count  Flops        Inverting
===================  ========  =====  ===========  ===========================
``4n + c``, n 0-7    clk       32     2,459 (c 0)  c 0 only (chain c of tile n)
                                      2,460 (c 1
                                      to 3)
``32``               clk       1      1,764        no
``33`` to ``36``     clk       4      1,765        yes
``37``               reg_clk   1      82           no
===================  ========  =====  ===========  ===========================

Estimates on the SRAM's typical view
------------------------------------

The SRAM has one Liberty view, at typical, which the sign-off reads at every
corner with 10% derates on its own delays, and 3 mW of power is assumed for
each instance. These figures rest on it and are estimates:

- setup and hold on every SRAM path, at every corner, among them the top's
  worst hold at sign-off (+2.07 ps at FF, into feeder 3's write data);
- the top's static IR drop and its power.

Liberty view against flat timing
--------------------------------

``make handoff-boundary`` times every tile pin of the top twice in func at
SS and at FF, once with the tiles as the hand-off's Liberty view and once
flat with every copy's parasitics (``flow/scripts/handoff_boundary.tcl`` and
``.py``). The figures below are run views-1's, on release 1.0's sign-off
outputs, with the sign-off views and with flat timing that keeps the tile's
port node capacitance (``runs/excerpts/views-1-boundary.txt``). A slack
difference is the Liberty figure less the flat one, so a positive value means
that the view is optimistic. Chain pins between tiles appear both as outputs
and as inputs.

============================  =====  ====================  ====================
Pins, figure                  Pins   SS, mean (range)      FF, mean (range)
============================  =====  ====================  ====================
chain in, setup slack         552    -2.8 (-11.1, 41.6)    6.0 (-16.5, 28.0)
chain in, hold slack          552    17.5 (-36.1, 25.5)    2.3 (-22.7, 5.4)
chain out, setup slack        552    -6.0 (-9.9, 29.0)     5.4 (2.6, 28.0)
chain out, hold slack         552    22.0 (-9.8, 25.5)     3.7 (-17.4, 5.4)
south in, setup slack         560    0.9 (-17.2, 27.6)     0.9 (-4.4, 14.6)
south in, hold slack          560    4.4 (-17.5, 16.9)     0.9 (-12.7, 6.5)
south out, setup slack        600    -5.3 (-12.1, 35.5)    9.1 (2.1, 65.3)
south out, hold slack         600    18.2 (-23.8, 33.4)    2.4 (-32.6, 14.6)
clock pin, late arrival       8      7.3                   7.9
============================  =====  ====================  ====================

- Setup at SS and hold at FF, where each binds, are within 7 ps on average
  for every group. The corrected views that release 1.0's top sign-off read
  were optimistic at SS by 68.5 ps of setup on the south outputs and about
  30 ps on the chain and the south inputs, and at FF by 11 to 14 ps of hold
  on the chain and the south inputs.
- Hold at SS and setup at FF are optimistic by the spread between the
  outputs' latest and earliest paths, which one Liberty table cannot hold.
  Flat timing has over 50 ps of SS hold and over 200 ps of FF setup at these
  pins.
- Pin by pin the view is off by up to 42 ps on the chain inputs and 65 ps
  on the south outputs. The largest errors are on pins with a long wire
  inside the tile (``refl_data[55]``, 39 ps of wire delay at SS under a 3 fF
  load), whose resistance a lumped load at the pin does not carry. This was
  not traced path by path.
- The flat clock pin arrival is 7 to 8 ps later than the view's, measured at
  the first cell inside the tile. The view's arcs count that wire from the
  clock pin.
- Until run views-1, flat timing lost the capacitance that the tile's SPEF
  puts on its port nodes (up to 13.9 fF on ``refl_data[10]``), so release
  1.0's flat figures were optimistic at those pins. Its worst figures at every
  corner and mode are unchanged with the capacitance kept.

The views and the four sessions took about 25 min at three threads. TT and
mode shift have not been compared.

Slot placement
--------------

The datapath registers are placed in their bit slices by
``flow/scripts/slots.py`` before global placement. ``make handoff`` measures
on the routed tile how far each one lies from its slot
(``flow/scripts/handoff_slots.py``, ``hqr_node_slots.rpt``). The target is
95% within 2 um.

==================  =========  =======  ===========  ==============
Unit (node-8)       Registers  Within   Mean (um)    Farthest (um)
                               2 um
==================  =========  =======  ===========  ==============
chain port regs     128        100%     0.365        1.377
column banks        5,120      100%     0.477        1.642
reflector           544        100%     0.390        1.454
lane pipelines      822        100%     0.367        1.377
accumulators        160        100%     0.391        1.377
all                 6,774      100%     0.453        1.642
==================  =========  =======  ===========  ==============

2,147 of the 6,774 registers did not move. The other 3,042 flops of the tile
(norm, scale and sequencer) have no slot.
