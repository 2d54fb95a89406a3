# Kobellite-HQR

Kobellite-HQR is the eight-node Householder QR factorizer of a massive-MIMO
uplink chip. It factors the channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight copies of
one hardened node tile (`hqr_node`) form a chain from west to east under the
top (`hqr_top`), which also holds 8 feeder SRAMs with the channel rows and 8
reflector SRAMs that the symbol-rate detector reads. The kit is ASAP7 and the
core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![Tile hqr_node after routing and its ECO, run node-8](runs/node-8-final.png)

The signed tile of run node-8 after its ECO, drawn by `runs/picture.py`:
registers in their unit's colour (darker on odd bit slices), logic in a light tint of the unit it
feeds, pins as bands on the die edges. The chain runs from the R/z bank on the
west through the antenna bank, reflector and lanes to the R/z bank on the
east. The top, with its tiles above the reflector and feeder SRAM rows, is
[runs/top-13-final.png](runs/top-13-final.png) (run top-13 after its ECO).

**Not signed off at the top.** The tile (run node-8 with its ECO, 9439c50) passes
sign-off: SIGNOFF PASS hqr_node, 27 checks. The top was built again from
synthesis on the signed tile's views (run top-13) and routed clean with its
ECO. Sign-off's timing, structure and levels groups on it pass slack at every
corner and mode, and fail electrical and clocks on one cloned clock gate that
stands 280 um from its leaf buffer. The top's whole sign-off run (ir, drc,
lvs, function and the rest) has not been run on top-13.

## Targets and results

Each figure names its run. The runs' commits are in
[runs/index.rst](runs/index.rst) and their records in `runs/`. The tile's
sign-off figures come from one whole `signoff run`. The top's come from
sign-off's timing, structure and levels groups on top-13 with its ECO (not a
whole run) and from the project's checks on those outputs.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Job interval | at most 416 cycles | 416 (busy time 404) | node and top benches |
| Node latency over the interval | at most 32 cycles, the same for every job | 407 - 416 = -9, spread 0 | node bench |
| Chip latency, first beat in to out | follows | 3260 cycles (8 x 407 + 4) | top bench |
| Rows stream in the workload | no underrun | 64% `rows_tready`, no underrun | top bench |
| Tile setup and hold at sign-off | at least 0 at SS, 1.0 GHz, 5% OCV | setup +11.7 ps, hold +6.5 ps (flow final before the ECO: -4.06 ps) | node-8 (9439c50) |
| Tile slew | 320 ps at every corner | met at every corner in the main flow (node-7 needed a buffering ECO) | node-8 (9439c50) |
| Tile routing, DRC, LVS, rtl, equiv | clean, every register paired | all pass: routing and drc clean, LVS, rtl and equiv pair every register | node-8 (9439c50) |
| Tile skew and insertion | 80 ps, 350 ps | skew 48.7 ps, latency 251 ps, clock slew 44.6 ps | node-8 (9439c50) |
| Tile outline and utilisation | at most 18,830 um2, 58% | 137.214 x 137.16 um = 18,820 um2, 57.4% | node-8 (9439c50) |
| Tile power and IR drop | 0.5% drop | 21.15 mW, 0.16% drop | node-8 (9439c50) |
| Top setup and hold at sign-off | at least 0 | setup +60.1 ps (SS), hold +4.9 ps (FF), every mode and corner met (sign-off timing groups) | top-13 with its ECO (06a1024) |
| Top slew | 320 ps | 348.9 ps at SS on one pin, the clock pin of a clock gate that placement cloned 280 um from its leaf buffer; every other pin met | top-13 with its ECO (06a1024) |
| Top clock pin slew and port skew | 60 ps at TT; 50 ps | clock pin slew 36.1 ps at TT; port skew 66.7 ps at SS on the one register behind that clone, the other 361 port registers within 50 ps | top-13 with its ECO (06a1024) |
| Top insertion and skew over the hierarchy | 600 ps, 100 ps | 564.5 and 97.1 ps at SS, 473.2 and 90.0 at TT, 421.3 and 88.2 at FF (flat, `signoff/checks/clock_tree.tcl`) | top-13 with its ECO (06a1024) |
| Flat timing over the hierarchy | at least 0 | setup met at every corner (+11.7 ps at SS, inside tile 6); hold +26.1 ps at SS, +4.4 at TT, -15.5 at FF on 11 endpoints (tiles' `refl_data` into the store SRAMs), which the tile's fast view hides from the top | top-13 with its ECO (06a1024) |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.16% (node-8, map runs/node-8-drop.png); top: VSS 0.92% at the bump sites in sign-off's ir analysis (its VDD half and verdict unfinished), flow's own analysis 0.77% VDD, 0.65% VSS; top-8 at sign-off 2.35% | node-8, top-13 with its ECO (06a1024) |
| Top outline | at most 507,300 um2, about 3:1, channels at most 12 um | 1231.2 x 412.02 um = 507,277 um2; channels 11.87 to 11.92 um | top-7 (372f0a9) |
| Cells | about 28,000 a tile, 242,000 in all | 73,200 a tile at synthesis, 76,422 placed | node-8 (9439c50) |
| Hold buffers | few | tile 1,691 (1,504 after the tree, 187 at global route); top 6,252 (5,361 after the tree, 624 at global route, 267 in the ECO) | node-8 (9439c50), top-13 |
| SLVT share | at most 32% of cells | tile 16.5%, top's own 5.9%, chip 15.8% (`signoff/checks/vt_share.py`) | node-8, top-13 |
| Slot registers within 2 um | at least 95% | 100% | node-8 |
| Scan | every chain shifts | all 38 chains of the top (32 through the tiles) and the tile's 4 shift (`signoff/checks/scan_shift.py`, 2,588 cycles at 5 ns) | top-13 with its ECO (06a1024), node-8 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels | node-8 sign-off, `make ci` at both levels |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 checks); top: timing, structure and levels groups only, 8 passed, electrical and clocks failed on one cloned clock gate; the whole run has not been made | node-8 (9439c50), top-13 with its ECO (06a1024) |

## Status

- Tile, run node-8 ([runs/node-8.rst](runs/node-8.rst)): node-7's netlist
  and floorplan with a fanout limit in global placement, which builds the
  buffer trees, so slew is met in the main flow. `make hqr_node-eco` swaps 25
  cells between threshold flavours and reroutes one gated clock root that the
  main route left shorted to VSS. Signed off, record included.
- Top, run top-13 ([runs/top-13.rst](runs/top-13.rst)): from synthesis on
  node-8's views and GDS, with the mended chain tails, in 3 h 3 min at 12
  threads. Global route had no overflow and detailed route ended at 0
  markers. The flow's final report reads setup +52.6 ps, hold -12.82 ps at FF
  into the feeder SRAMs and one slew miss. The first ECO (hold margin 8 ps, 366
  hold buffers) stopped on DRT-1231 in its route after 70 min. The second
  (6 ps, 267 hold buffers, that pin's net rerouted from the start) routed
  1,753 nets to 0 markers in 58 min. Sign-off's timing, structure and levels
  groups then passed slack at every corner (setup +60.1 ps, hold +4.9 ps) and
  failed electrical and clocks on one cloned clock gate. The top's whole
  sign-off run (about two hours, its ir check alone 1.6 h on top-8) has not
  been run on it.
- RTL freeze was declared at 6a2b467. Since then the tile's RTL changed three
  times, each for a sign-off report named in its commit (dd10849, 85556bf,
  a38a2b5).
- Every open item stands in `signoff/pending` with its figure. No release has
  been declared.

## Known weaknesses

- Bench gaps, each with its reason in the specification's verification
  section (`doc/plan.rst`, Test gaps): counter wrap is run on the register
  port alone, not at the top; the top bench takes the reflector write cycles
  for two lanes only; a job after an underrun is checked on its tag and pivot
  fields only; no vector set reaches `sigma2` of 7 to 16 bits; the CORDIC's
  reference values on the axes come from the model itself.
- Mutant survivors are triaged in the specification's verification section:
  two now fail new tests, two are proved unobservable, and the verdicts on the
  other ten rest on bench runs against the mutant and a written reason, not a
  proof.
- Antenna bank column 0 (entries 0 to 7, 256 flops and 8 clock gates) is
  loaded by every job but never read by a lane.
- Placement's timing repair clones clock gates, and a clone can stand far from
  the leaf buffer that the tree step hangs it on (top-13: 280 um, 349 ps at its
  clock pin before the ECO).
- The flow's wire estimate reads about 20 ps better than the final extraction
  on the tile (node-8: +20.0 ps at global route, -4.06 ps final), so the tile
  relies on its threshold-swap ECO for the last picoseconds.
- The tile's last route iterations go to a marker beside a gated bank clock's
  double-spaced root (node-6 to node-8). The ECO reroutes such a root without
  its double-spacing rule, which sign-off does not judge, so that root keeps
  only the LEF's spacing.
- The ECO route holds unchanged nets as special nets, against which the
  router applies no corner-spacing or end-of-line rule; node-7's buffering
  ECO failed routing and drc that way. The top's ECO keeps nets within 1.5 um
  of the changes as ordinary nets.
- The top's global route takes the spacing rule off clock nets to reach no
  overflow (top-13: four nets). Taps are balanced in steps of one BUFx4
  (about 28 ps).
- The tile's Liberty view is optimistic against flat timing: about 30 ps of
  setup on the chain and rows pins (top-8 on node-4, not measured since), and
  about 20 ps of hold at FF on the reflector outputs into the store SRAMs
  (top-13: flat -15.5 ps where the top's sign-off reads +4.9 ps).
- `doc/integration.rst` gives node-8's and top-13's figures for pins, slots,
  scan, clocks and budgets, but its power and boundary figures of the top
  are still top-8's on node-4.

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
| `make hqr_node-eco`, `make hqr_top-eco` | a level's ECO on its routed database (variant `eco`, the database that sign-off judges) |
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
