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
[runs/top-13-final.png](runs/top-13-final.png) (run top-13 after its fourth ECO).

**Not yet signed off at the top.** The tile (run node-8 with its ECO,
9439c50) passes sign-off: SIGNOFF PASS hqr_node, 27 checks. The top (run
top-13, from synthesis on the signed tile's views) with its fourth ECO
(2c4336d) passed every check of a whole sign-off run: slack (hold +2.07 ps at
FF, setup +60.8 ps at SS), drc, routing, ir, lvs, clocks and the rest. The
run's verdict still reads SIGNOFF FAIL, because three pending rows of the
third ECO (slack, drc, routing) were read at its start and nothing failed
under them; they have been removed. A second whole run without them passed every group
that it finished (slack, drc and ir among them) but was stopped at the end
of the session with lvs, routing and levels not yet judged, so no SIGNOFF
PASS of the top is on record.

## Targets and results

Each figure names its run. The runs' commits are in
[runs/index.rst](runs/index.rst) and their records in `runs/`. The tile's
sign-off figures come from one whole `signoff run`. The top's come from one
whole `signoff run` on top-13's fourth ECO (2c4336d) and from the project's
checks on its outputs.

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
| Top setup and hold at sign-off | at least 0 | setup +60.8 ps (SS); hold +2.07 ps (FF, feeder 3's entry into its SRAM); every corner and mode met | top-13, fourth ECO (2c4336d) |
| Top slew | 320 ps | met at every corner (sign-off's electrical group) | top-13, fourth ECO (2c4336d) |
| Top clock pin slew and port skew | 60 ps at TT; 50 ps | both met (sign-off's clocks group) | top-13, fourth ECO (2c4336d) |
| Top insertion and skew over the hierarchy | 600 ps, 100 ps | 547.7 and 80.9 ps at SS, 448.8 and 65.7 at TT, 395.4 and 62.2 at FF (flat, `signoff/checks/clock_tree.tcl`, func and shift) | top-13, fourth ECO (2c4336d) |
| Flat timing over the hierarchy | at least 0 | met in func and shift at SS, TT and FF: setup +11.7 ps at SS (inside tile 1), hold +2.1 ps at FF (the same path as sign-off) | top-13, fourth ECO (2c4336d) |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.16% (node-8, map runs/node-8-drop.png); top 1.08% VDD, 0.92% VSS at the bump sites (sign-off's ir check passes) | node-8, top-13 fourth ECO (2c4336d) |
| Top outline | at most 507,300 um2, about 3:1, channels at most 12 um | 1231.2 x 412.02 um = 507,277 um2; channels 11.87 to 11.92 um | top-7 (372f0a9) |
| Cells | about 28,000 a tile, 242,000 in all | 73,200 a tile at synthesis, 76,422 placed | node-8 (9439c50) |
| Hold buffers | few | tile 1,691 (1,504 after the tree, 187 at global route); top 6,450 (5,361 after the tree, 624 at global route, 465 in the fourth ECO) | node-8 (9439c50), top-13 fourth ECO |
| SLVT share | at most 32% of cells | tile 16.5%, top's own 5.9%, chip 15.8% (`signoff/checks/vt_share.py`) | node-8, top-13 fourth ECO (2c4336d) |
| Slot registers within 2 um | at least 95% | 100% | node-8 |
| Scan | every chain shifts | all 38 chains of the top (32 through the tiles) and the tile's 4 shift (`signoff/checks/scan_shift.py`, 2,588 cycles at 5 ns) | top-13 third ECO (33a1c6c), node-8 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels | node-8 sign-off, `make ci` at both levels |
| Top routing and DRC | clean | routing passes; drc finds no rule beyond the 16 that stock blocks break, on the 1,042 of 5,208 windows that it samples (the third ECO's 19 M3 corner-spacing markers are gone) | top-13, fourth ECO (2c4336d) |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 checks); top: every check passed in one whole run, verdict SIGNOFF FAIL only on three stale pending rows (since removed); no SIGNOFF PASS of the top on record yet | node-8 (9439c50), top-13 fourth ECO (2c4336d) |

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
  into the feeder SRAMs and one slew miss. The first ECO stopped on DRT-1231,
  and the second routed clean but left a far clock gate clone (349 ps of
  clock slew). Its figures also showed that the tile's views give each output
  pin the tile's own output load once more, which hid about 20 ps of hold at
  FF. The third ECO reads views with that capacitance removed and moves the
  clone's clock pin to a leaf beside it first; sign-off then read hold
  -0.87 ps at FF and drc 19 M3 corner-spacing markers, which a probe traced
  to the ECO's router patching ordinary nets beside nets it held as special
  wiring. The fourth ECO (2c4336d) repairs hold to 9 ps and keeps every net
  ordinary: 465 hold buffers, 3,841 nets routed to 0 markers in 1 h 20 min,
  2 h 5 min in all. Its whole sign-off run (2 h 32 min at 12 cores) passed
  every check, and the project's flat timing, clock tree, SLVT share and tile scan checks
  pass on its outputs; the top's scan shift and the IR share check were not
  run on it (stopped by a memory guard).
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
- Placement's timing repair clones clock gates, and the tree step hangs a
  clone on its original's leaf net, however far away (top-13: 376 um, 349 ps at
  its clock pin). The top's ECO moves such a clone to a clk leaf within 60 um
  (`flow/hqr_top/eco_gate_clones.tcl`); feeder 1's clone, 322 um from its leaf
  with none nearer, keeps its net and meets the slew limit.
- The flow's wire estimate reads about 20 ps better than the final extraction
  on the tile (node-8: +20.0 ps at global route, -4.06 ps final), so the tile
  relies on its threshold-swap ECO for the last picoseconds.
- The tile's last route iterations go to a marker beside a gated bank clock's
  double-spaced root (node-6 to node-8). The ECO reroutes such a root without
  its double-spacing rule, which sign-off does not judge, so that root keeps
  only the LEF's spacing.
- The tile's ECO route holds unchanged nets as special nets, against which
  the router applies no corner-spacing or end-of-line rule; node-7's
  buffering ECO failed routing and drc that way, and the top's third ECO,
  which held nets beyond 1.5 um of a change, left 19 M3 corner-spacing
  markers. The top's ECO now keeps every net ordinary; the tile's still holds
  every net, since with a ring its route did not converge (node-7). Drc
  samples a fifth of the die's windows.
- The top's global route takes the spacing rule off clock nets to reach no
  overflow (top-13: four nets). Taps are balanced in steps of one BUFx4
  (about 28 ps).
- The tile's views as `write_timing_model` writes them give each output pin
  the load of the tile's own net behind it, which the arcs already hold
  (top-13: 18 ps late at FF on `refl_data`, hiding 23.5 ps of hold). The top's
  ECO, its sign-off and the hand-off read copies without that capacitance
  (`flow/scripts/view_outputs.py`), but the top's stages up to its route were
  built on the views as written, and using the copies there reruns the top
  from synthesis. The chain and rows pins' setup through the view (about
  30 ps optimistic on top-8 and node-4) has not been measured since.
- The top's ECO repairs hold on estimated wires for the nets that it changes,
  and the routed wires take about 7 ps of its margin (top-13: +9.01 ps
  estimated, +2.07 ps at sign-off). A second round on the ECO's own
  extraction needs global routes that a routed ECO database no longer holds.
- Up to 3cf707f, `make -n signoff` ran both sign-off runs: the `signoff`
  recipe is one shell line that also called `$(MAKE)`, and make executes
  such a line even with `-n`. On 3855edf's tree this reran the tile's whole
  sign-off (SIGNOFF PASS hqr_node, 14 min at 12 cores) and emptied
  `build/signoff/hqr_top` before it was stopped, so the first whole top
  run's outputs are gone; its verdict lines are in
  `runs/excerpts/top-13-eco4-signoff.txt`. The recipe now names that make
  through a variable, and `make -n signoff` with a stand-in `signoff` on the
  PATH printed the recipe without running it.
- `doc/integration.rst` gives node-8's and top-13's figures for pins, slots,
  scan, clocks, budgets and power, but its boundary figures of the top are
  still top-8's on node-4, and `make handoff` has not been run on the fourth
  ECO.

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
