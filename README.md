# Kobellite-HQR

Kobellite-HQR is the eight-node Householder QR factorizer of a massive-MIMO
uplink chip. It factors the channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight copies of
one hardened node tile (`hqr_node`) form a chain from west to east under the
top (`hqr_top`), which also holds 8 feeder SRAMs with the channel rows and 8
reflector SRAMs that the symbol-rate detector reads. The kit is ASAP7 and the
core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![Tile hqr_node after routing and its ECO, run node-7](runs/node-7-final.png)

The routed tile after its ECO (run node-7), drawn by `runs/picture.py`: each
register in its unit's colour (darker on odd bit slices), the logic in a
light tint of the unit it feeds, and the pins as bands on the die edges (the
scan chains' on the north). The chain flows from the R/z bank on the west through the antenna bank, reflector and lanes
to the R/z bank on the east. The top is drawn in
[runs/top-8-final.png](runs/top-8-final.png): the eight tiles above their
reflector and feeder SRAM rows, the top's cells by unit and its port bands.

**Not signed off.** The tile (run node-7 with its threshold-swap and
buffering ECO, the database that `make signoff` builds) meets setup, hold and
slew at every corner, and fails sign-off's routing and drc checks on
corner-spacing markers at the nets that the buffering ECO rerouted. The top
was routed on node-7's views (top-12) but has not been through sign-off; the
last signed-off top run (top-8) stands on an older tile.

## Targets and results

Each figure names its run; the runs' commits are in
[runs/index.rst](runs/index.rst), their records in `runs/`. Sign-off figures
come from whole `signoff run`s.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Job interval | at most 416 cycles | 416 (busy time 404) | node and top benches |
| Node latency over the interval | at most 32 cycles, the same for every job | 407 - 416 = -9, spread 0 | node bench |
| Chip latency, first beat in to out | follows | 3260 cycles (8 x 407 + 4) | top bench |
| Rows stream in the workload | no underrun | 64% `rows_tready`, no underrun | top bench |
| Tile setup at SS, 1.0 GHz, 5% OCV | at least 0 at sign-off | +10.1 ps after both ECOs (+2.4 after the VT ECO alone, -15.7 before; TT +124.2, FF +168.3) | node-7 (615bbd8) |
| Tile hold, skew, insertion | hold at least 0; skew 80 ps, insertion 350 ps | hold +5.0 ps (FF), skew 44.1 ps, latency 250 ps, clock slew 42.8 ps | node-7 (615bbd8) |
| Tile slew | 320 ps at every corner | met at every corner after the buffering ECO (before it: 107 pins over at SS, 136 at FF, loads of three high-fanout nets) | node-7 (615bbd8) |
| Tile routing, DRC, LVS, rtl, equiv | clean, every register paired | LVS, rtl, equiv pass; routing 182 markers (174 corner spacing) and drc 33 corner-spacing markers at the ECO's rerouted nets (all clean before the buffering ECO) | node-7 (615bbd8) |
| Tile outline and utilisation | at most 18,830 um2, 58% | 137.214 x 137.16 um = 18,820 um2, 57% | node-7 (5c9d6df) |
| Tile power and IR drop | 0.5% drop | 21.4 mW, 0.19% | node-7 (615bbd8) |
| Tile hold buffers | few | 1,479 after the tree, 122 at global route | node-7 |
| Top setup and hold at 1.0 GHz | at least 0 at sign-off | top-8 at sign-off: setup -151.9 ps, hold -14.3 ps at FF; top-12 in the flow's final report (not signed off): setup +7.5 ps, hold -13.75 ps at FF into feeder 7's SRAM | top-8 (ddfb4a0), top-12 (b431538) |
| Top insertion and skew over the hierarchy | 600 ps, 100 ps | 542.2 and 81.0 ps at SS, 439.3 and 61.2 at TT, 382.2 and 53.6 at FF (flat timing) | top-8 (ddfb4a0) |
| Flat timing over the hierarchy | at least 0 | setup -297.0 ps at SS (scan input wire into tile 1), hold -9.1 ps | top-8 (ddfb4a0) |
| Top clock pin slew, reg_clk | 60 ps at TT | 197.1 ps at sign-off; 21.3 ps (SS) at global route after the row taps | top-8, top-9 |
| Top slew | 320 ps | 367 ps on 4 pins at sign-off (top-8); none over in top-12's final report | top-8, top-12 |
| Top hold buffers | few | 6,215 (5,367 after the tree, 848 at global route; top-8: 10,820) | top-12 |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.19% (node-7); top 2.35% at sign-off (top-8), 0.94 to 1.52% in the flow's analysis of the denser grid | node-7, top-8, top-9 |
| Top outline | at most 507,300 um2, about 3:1, channels at most 12 um | 1231.2 x 412.02 um = 507,277 um2; channels 11.87 to 11.92 um | top-7 (372f0a9) |
| Cells | about 28,000 a tile, 242,000 in all | 73,200 a tile at synthesis, 75,485 placed; about 646,000 in all | node-7, top-11 |
| SLVT share | at most 32% of cells | 16.7% of the tile's cells, 5.9% of the top's own | node-7, top-11 |
| Slot registers within 2 um | at least 95% | 100% | node-7 |
| Scan shift | every chain shifts | tile: 4 chains pass; top: 38 chains pass | node-4, top-7, `signoff/checks/scan_shift.py` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels | `make ci` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF FAIL on routing and drc after the buffering ECO (24 checks pass; electrical's FAIL was its stale pending row); top: top-12 not run, top-8 open on slack, electrical, clocks, ir and levels | node-7 (615bbd8), top-8 (ddfb4a0) |

## Status

- Tile, run node-7 ([runs/node-7.rst](runs/node-7.rst)): built with one
  `make` from HEAD; `make hqr_node-eco` swaps threshold flavours on the routed
  database, then splits the three nets over the slew limit among 14 buffers
  and routes the changed nets with every other net held. Timing and slew now
  pass at every corner; the reroute left corner-spacing markers that the
  router did not see against the held nets (open: routing, drc).
- Top, run top-12 ([runs/top-12.rst](runs/top-12.rst)), routed on views of
  node-7's swaps-only database, with each top chain's tail turned round to end
  by its port: routed clean in 1 h 31 min; the flow's final report reads
  setup +7.5 ps and hold -13.75 ps at FF into feeder 7's SRAM. Sign-off has
  not been run on it. The tile's views from the final tile database differ
  from top-12's in some arcs by about 1 ps.
- Last signed-off top run, top-8 ([runs/top-8.rst](runs/top-8.rst)): open on
  slack, electrical, clocks and ir.
- RTL freeze was declared at 6a2b467. Since then the tile's RTL changed three
  times, each for a sign-off report named in its commit (dd10849, 85556bf,
  a38a2b5).
- Every open item stands in `signoff/pending` with its figure. No release has
  been declared.

## Known weaknesses

- The top bench checks a job that met an underrun only on its tag, its zero
  antenna words and its pivot word fields, not bit for bit.
- Counter wrap is tested on the register port alone
  (`tests/unit/top_counter_wrap_tb.sv`), not at the top: 65,536 jobs take at
  least 1.4 million cycles, against about 8,000 simulated cycles a second and
  40 seconds for all top runs, and no port presets a counter.
- The top bench times every reflector read from the nodes' write cycles,
  which `doc/interface.rst` gives for two lanes only, so the bench fails at
  any other lane count. Reads outstanding when `rst_n` falls are dropped
  unchecked, since the interface gives no outcome for them.
- At the top, `rst_n` alone from a random start state is tested only once
  `reg_rst_n` alone has reset the `reg_clk` side (run core_reset), because a
  random `reg_clk` side can launch an access of random address and data.
- No vector set has pivot columns with sigma2 of 7 to 16 bits; the wr
  saturation to 24 bits is never reached, and is believed unreachable.
- The CORDIC's reference values on the axes and diagonals come from the
  model itself, checked against exact trigonometry only within a tolerance.
- The top mutants run leaves 8 survivors (one in `hqr_feeder`, `commit`
  inverted in the slot-tag logic) that have not been triaged; the rate still
  passes its bar.
- The flow's scaled wire estimate still reads about 40 ps better than
  sign-off's extraction on the tile (node-7: +22.2 ps at global route,
  -15.7 ps at sign-off), so the tile relies on its VT ECO for the last
  picoseconds.
- The tile's main flow sets no fanout limit, so slew is met only through the
  ECO's split. A limit of 24 before global placement split the three nets at
  placement in a scratch build; it has not been routed.
- The ECO's held-net route copies wires as special wires without the router's
  patch shapes, and the router does not hold rerouted nets to corner-spacing
  or end-of-line rules against them.
- The tile's detailed route takes about 3 hours and 26 GB at 10 threads; its
  last iterations go to a few markers beside the double-spaced root nets of
  gated bank clocks.
- The top's global route takes the spacing rule off clock nets to reach no
  overflow (top-9 and top-11 about 60, top-12 nine), which the rule had kept
  from coupling (top-7: 50 ps between the halves).
- Taps are balanced in steps of one BUFx4 (about 28 ps).
- Top-12 was routed on views of node-7's swaps-only database; its static
  drop has only the flow's own analysis (0.81% VDD, 0.68% VSS, fed from the
  top straps), and the top's last sign-off drop is top-8's 2.35%.
- `flow/scripts/grid_probe.py` classifies DRC markers by sign-off's own list
  of stock rules (`signoff help decks`); it is a probe before routing, and
  only sign-off's drc judges the grid.
- The tile's Liberty view was about 30 ps optimistic against flat timing on
  the chain and rows pins (top-8 on node-4); it has not been measured on a
  newer pair.

## Tools

The project needs the installed sign-off command `signoff` (its verdict
SIGNOFF PASS at both levels is the only sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in SystemVerilog reader), Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy.

## Commands

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off function groups of both levels, model checks, the four-state check, unit harnesses, tile placement with its floorplan check, early constraint checks |
| `make hqr_node-final`, `make hqr_top-final` | a level to GDS (stages `synth`, `floorplan`, `place`, `cts`, `route`, `final`; a stage reruns when its inputs' content changes) |
| `make hqr_node-eco` | the tile's ECO on its routed database: threshold swaps, then buffers on nets over the slew limit with only the changed nets rerouted (variant `eco`, the tile database that sign-off judges) |
| `make signoff` | both levels to their signed databases, `signoff run` at both levels, the project's checks and the floorplan checks |
| `make handoff` | hand-off views from the signed databases into `build/handoff` (doc/integration.rst) |
| `signoff/checks/run_all.sh` | the project's own checks on both levels' sign-off outputs |
| `make check-floorplan` | floorplan, pin, slot and scan targets on the placed tile |
| `tests/xcheck/run.sh`, `tests/unit/run.sh` | the four-state reset check in Icarus; unit harnesses in Verilator |
| `python3 model/test_model.py` | checks of the bit-exact model and its accuracy bound |

`rtl/` holds the RTL (one module per file), `tb/` the benches, `model/` the
bit-exact model, `tests/` vectors, simulation models, unit harnesses and
planted faults, `constraints/` the SDC by level and mode, `flow/` the ORFS
configuration and scripts by level, `signoff/` the sign-off configurations,
locked limits, open items and the project's own checks, `doc/` the plan,
interface, design review and integration notes, and `runs/` the run table,
records, pictures and report excerpts.
