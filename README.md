# Kobellite-HQR

Kobellite-HQR is the eight-node Householder QR factorizer of a massive-MIMO
uplink chip. It factors the channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight copies of
one hardened node tile (`hqr_node`) form a chain from west to east under the
top (`hqr_top`), which also holds 8 feeder SRAMs with the channel rows and 8
reflector SRAMs that the symbol-rate detector reads. The kit is ASAP7 and the
core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![Tile hqr_node after routing, run node-4](runs/node-4-final.png)

The routed tile (run node-4, RTL 1868b26, drawn by `runs/picture.py`).

**Status: not signed off.** The RTL, the model and both testbenches are
complete and pass, with coverage and mutants in CI. Both levels have been
routed to GDS. The tile was judged by whole `signoff run`s (run node-4,
figures recorded in `runs/signoff.csv`): 24 checks pass (among them gatesim,
equiv, crossings, routing, drc, lvs, clocks, power and ir); slack (setup
-40.1 ps), electrical (slew) and rtl are open in `signoff/pending`. An ECO
stage for the tile exists (`make hqr_node-eco`); its repair reaches +15 ps
before routing, but its detailed route has not finished. The top (run top-7)
places with its macros on the routing grid, its rows port at the middle of
the south edge and a fixed clock trunk, and routed with no overflow and no
router violation. It was judged by a whole `signoff run` (figures in
`runs/signoff.csv`): SIGNOFF FAIL, 22 checks pass (among them lvs, routing,
crossings, equiv, gatesim, sdc and the constraint checks); drc fails only on
the grid's via stacks from M5 to M8, clocks on port skew and clock slew
behind the trunk's slow east branch, and levels because the tile's own run
fails; slack, electrical, grid and ir are open. Run top-8 (flow commit ddfb4a0),
with a grid that joins only adjacent layers and a spaced trunk, routed to
GDS with no overflow and no router violation; the flow reads 1.76% of IR
drop on it (over the top's 1.5%). Its sign-off run (partial when these
lines were written, runs/top-8.rst) passes drc, grid and port skew, and
misses setup by 151.9 ps on unbuffered scan inputs to the tiles, hold by
14.3 ps at FF, slew on 4 pins, clock slew at TT and IR drop (2.35%). See
[runs/top-7.rst](runs/top-7.rst) and [runs/top-8.rst](runs/top-8.rst).
RTL freeze is declared below. Every figure names the run that produced it;
runs are recorded in [runs/index.rst](runs/index.rst). The test command is
`make ci`, which `.ci/run` calls.

![Top hqr_top after routing, run top-7](runs/top-7-final.png)

The routed top (run top-7, drawn by `runs/picture.py`; the tiles appear as
outlines).

## RTL freeze

RTL freeze is declared at commit 6a2b467, the RTL of both routed levels
(tile RTL unchanged since 1868b26). From here on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from the runs named in the last column: node-4 is on the tile
RTL of commit 1868b26 and flow commit 6a2b467; top-7 on the top RTL of
commit 6a2b467 and flow commit 372f0a9, judged by sign-off with the
configuration of commit fe75617. Later flow changes (trunk supplies 7a6dc85,
word-by-word array mapping in synthesis 3c84528, the top's grid and trunk
spacing ddfb4a0, the tile's repair margins 1bec6a5) are not in these
figures; `make` rebuilds both levels with them. "Open" means not measured
yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Job interval | at most 416 cycles | 416 (busy time 404) | node and top benches, workload |
| Node latency over the interval | at most 32 cycles, the same for every job | 407 - 416 = -9, spread 0 | node bench, every run |
| Chip latency, first beat in to out | follows | 3260 cycles (8 x 407 + 4) | top bench, workload |
| Rows stream duty in the workload | no underrun | 64% `rows_tready`, no underrun | top bench, workload |
| Tile setup slack at SS, 1.0 GHz, 5% OCV | at least 0 at sign-off | -40.1 ps at sign-off (99 endpoints); +15.0 ps after the ECO stage's repair, not routed | node-4 |
| Tile hold, skew, insertion | hold at least 0; skew 80 ps, insertion 350 ps | hold +1.5 ps, skew 44.7 ps, latency 263 ps at SS (sign-off) | node-4 |
| Tile routing, DRC, LVS | clean | router 0 violations; drc, lvs, routing pass | node-4 |
| Top routing | no overflow, clean | global route 0 overflow; router 0 violations after 8 iterations; sign-off routing and lvs pass; drc: M6.W.2 and V6.S.1-2-3 in the grid's via stacks (top-7). Top-8: 0 overflow, 0 router violations after 5 iterations | top-7, top-8 |
| Top setup and hold | at least 0 at sign-off | top-7: setup -31.2 ps at SS (9 endpoints), -39.6 ps on outputs; hold -32.3 ps at SS, -61.7 ps at FF (478 endpoints); shift mode's register port inputs -762 ps. Top-8: setup -151.9 ps (scan inputs to the tiles, 8 endpoints), -6.6 ps on outputs; hold -9.1 ps at SS, -14.3 ps at FF (64); shift mode meets its budgets | top-7, top-8 |
| Top insertion and skew | 600 ps, 100 ps over the hierarchy | 605.4 ps and 131.2 ps at SS, 498.6 and 109.3 at TT, 439.2 and 96.6 at FF, on flat timing of the routed design; tile pins 277 to 328 ps at SS | top-7, `signoff/checks/clock_tree.tcl` |
| Flat timing over the hierarchy | at least 0 | setup -89.8 ps (868 endpoints), hold -32.3 ps at SS in func | top-7, `signoff/checks/flat_timing.tcl` |
| Tile outline and utilisation | square, 58% | 137.4 um square; 54.7% placed, 58.4% at global route | node-2, node-3 |
| Slot registers within 2 um | at least 95% | 100% (6,774 of 6,774) | node-2 |
| Chain pins | bit i at the same height within one track | 69 pairs, 0 apart | node-2, `make check-floorplan` |
| SLVT share | at most 32% of cells | 16.2% of the tile's cells, 15.4% of the chip | node-4, top-7, `signoff/checks/vt_share.py` |
| Cells | about 28,000 a tile, 242,000 in all | 73,068 a tile at synthesis; about 620,000 in all | node-4 |
| Top outline | about 3:1, channels at most 12 um | 1231.2 x 412.0 um, 2.99:1; channels 11.87 to 11.92 um (`make check-floorplan-hqr_top CHECK_STAGE=6_final`) | top-7 |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.19% at its pins; top-8 at sign-off 2.35% (VSS) and 2.02% (VDD) from the bump sites; top-7's ir check could not run; the flow's own analysis 0.94% (top-7), 1.76% (top-8) | node-4, top-7, top-8 |
| Scan shift | every chain shifts its pattern | tile: 4 chains of 2,454 flops pass; top: 38 chains pass | node-4, top-7, `signoff/checks/scan_shift.py` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at both levels | `signoff run --only coverage,mutants` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF FAIL, open items slack, electrical, rtl; top: SIGNOFF FAIL, 22 checks pass, drc (grid via stacks), clocks and levels fail, slack, electrical, grid and ir open | node-4, top-7 |


## Known weaknesses

- The top bench checks a job that met an underrun only on its tag, its zero
  antenna words and its pivot word fields, not bit for bit.
- Counter wrap is not tested. The 16-bit counts of `JOBS` and `NODE_JOBS`
  wrap after 65,536 jobs. That takes at least 1.4 million cycles of dropped
  jobs (22 beats each) or 27 million of accepted ones, and the top
  simulates about 8,000 cycles a second within a budget of 40 seconds for
  all its runs. The bench cannot preset a counter without reaching inside
  the design.
- The top bench times every reflector read from the nodes' write cycles,
  which `doc/interface.rst` gives for two lanes only, so the bench fails at
  any other lane count. Reads outstanding when `rst_n` falls are dropped
  unchecked.
- The stale rule's edge at five jobs is tested on node 0's feeder only,
  and the edge at six jobs on every feeder (run numbering).
- `rst_n` alone from a random start state is tested on the tile only,
  since the top leaves its random start with both resets.
- No vector set has pivot columns with sigma2 of 7 to 16 bits; the wr
  saturation to 24 bits is never reached, and is believed unreachable.
- The CORDIC's reference values on the axes and diagonals come from the
  model itself, checked against exact trigonometry only within a tolerance.
- The tile misses setup by 40 ps after extraction and its slew limit on up
  to 63 pins. The ECO stage repairs both before routing, but its detailed
  route sweeps the whole tile for 443 changed nets, needs about 27 GB and
  about 3 hours, and was stopped out of memory beside the top's route. It
  also reroutes nets whose cells only changed threshold flavour.
- The command's rtl check fails on the tile because synthesis joins the
  words of five carry-save arrays and names the flops after the wide words
  (runs/node-4-rtl.rst). `memory -nowiden` in synthesis (commit 3c84528)
  passes the check on a probe netlist; the tile has not been rebuilt with it.
- Taps are balanced in steps of one BUFx4 (about 28 ps).
- Hold repair after the top's tree added 10,606 buffers; its worst
  endpoints were port registers' data inputs and scan inputs.
- The flow times `scan_en` into the reg_clk domain at 1 GHz, which sign-off
  does not (it holds `scan_en`); repair spends effort on those paths.
- 2,883 of the tile's 4,854 hold buffers serve scan inputs.
- On flat timing the routed top-7's tree reaches 605.4 ps and 131.2 ps of
  skew; its trunk's east half is about 50 ps slower than the west, from
  coupling on two branch wires. Run top-8 spaces the trunk's wires; its
  tree has not been measured on extracted parasitics yet.
- Top-8's grid (adjacent-layer vias only, M6 every 10.8 um, M7 every 16 um)
  drops 1.76% in the flow's analysis, over the top's 1.5% share.
- The tiles' scan input pins have no slew limit in the tile's view, so
  repair leaves long top wires to them unbuffered (777 ps of slew on
  scan_in[31] in top-8).
- Top-8 was built on node-4's views with the tile marked up to date; a
  plain `make` rebuilds the tile first (synthesis changed since node-4), and
  the tile flow of HEAD reaches only -8.1 ps at global route (run node-5).
- Results of the project's checks stand in runs/top-7.rst as far as they ran.
- The tile's views for the top are the LEF and Liberty in `build/views/hqr_node`;
  its netlist and SPEF are the flow's `6_final.v` and `6_final.spef`.

## Tools

The project needs the installed sign-off command `signoff` (its verdict
SIGNOFF PASS at both levels is the only sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with its built-in SystemVerilog reader), Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the landing checks: sign-off function groups, model checks, node placement with its constraint check, floorplan check, early constraint checks of both levels (`.ci/run` calls it) |
| `make hqr_node-place`, `make hqr_top-place` | a level through placement (stages `synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make hqr_node-eco`, `make hqr_top-eco` | a level's ECO stage on its routed database (flow variant `eco`) |
| `make signoff` | every level to GDS, `signoff run` at both levels, the project's checks and the floorplan checks on the final databases |
| `signoff/checks/run_all.sh` | the project's own checks on both levels' sign-off outputs |
| `make check-floorplan` | floorplan, pin, slot and scan targets on the placed tile (`check-floorplan-hqr_top`, `CHECK_STAGE=6_final` for others) |
| `make clocks-hqr_node`, `make trunk-report` | clock arrivals by branch on the tile, and by trunk tap on the top |
| `tests/xcheck/run.sh` | four-state reset check of both levels in Icarus |
| `python3 model/test_model.py` | checks of the bit-exact model and its accuracy bound |
| `python3 model/gen_cases.py` | regenerates the vector sets in `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hqr_pkg.sv` holds `LANES` and the fixed timing |
| `tb/` | the self-checking benches of the tile and the top |
| `model/` | the bit-exact Python model, its checks and the vector generator |
| `tests/` | generated vector sets, simulation models of the SRAM and clock gate, unit harnesses, the four-state check, planted faults |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks by level, floorplan, pin, slot, scan and grid scripts |
| `signoff/` | sign-off configurations, the locked limits, open items, and the project's own checks |
| `doc/` | the plan (specification), interfaces, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
