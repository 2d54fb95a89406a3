# Kobellite-HQR

Kobellite-HQR is the eight-node Householder QR factorizer of a massive-MIMO
uplink chip. It factors the channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight copies of
one hardened node tile (`hqr_node`) form a chain from west to east under the
top (`hqr_top`), which also holds 8 feeder SRAMs with the channel rows and 8
reflector SRAMs that the symbol-rate detector reads. The kit is ASAP7 and the
core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![Tile hqr_node after routing and its ECO, run node-8](runs/node-8-final.png)

The signed tile (run node-8), drawn by `runs/picture.py`: registers in their
unit's colour (darker on odd bit slices), logic in a light tint of the unit it
feeds, pins as bands on the die edges. The chain runs from the R/z bank on the
west through the antenna bank, reflector and lanes to the R/z bank on the
east. The top with its tiles, SRAM rows and port bands is
[runs/top-14-final.png](runs/top-14-final.png) (run top-14, fourth ECO).

## Status

**The layout of the current RTL is signed off at both levels; it is not
yet released.** The top's RTL changed at 2b6b5c9, where two faults of the
top were mended: a core reset made a node's reflector store take a stray
word over another job's word, and a packet that replaces a committed slot
was dropped when its feeder was full. The interface states both rules
(doc/interface.rst, Channel rows and Reflector read port), and the top
bench's workload, second_chip and core_reset runs fail on the earlier RTL
and pass on this one. The tile's RTL is unchanged.

- Tile, run node-9 ([runs/node-9.rst](runs/node-9.rst)): `signoff run
  --release` gives SIGNOFF PASS hqr_node (28 checks, the lock compared;
  setup +11.7 ps, hold +6.5 ps). The tile's run of a `make signoff
  SIGNOFF_FLAGS=--release` from a clean clone of a86d6bb gave the same
  ([runs/excerpts/clone-a86d6bb-hqr_node.txt](runs/excerpts/clone-a86d6bb-hqr_node.txt));
  that make was stopped in the top's run, whose record check could not
  pass on the figures then recorded.
- Top, run top-14 ([runs/top-14.rst](runs/top-14.rst)) with its fourth ECO
  (7355ab6): `signoff run --record` at f4146b2 gives SIGNOFF PASS hqr_top
  (29 checks; setup +18.4 ps at SS, hold +0.5 ps at FF, port skew 30.2 ps,
  clock pin slew 40.1 ps at TT, drop 1.08%;
  [runs/excerpts/top-14-signoff.txt](runs/excerpts/top-14-signoff.txt)),
  and its figures are recorded in `runs/signoff.csv` (09ad825). The
  project's own checks pass on both runs' outputs
  ([runs/excerpts/top-14-checks.txt](runs/excerpts/top-14-checks.txt)).
  Its picture is [runs/top-14-final.png](runs/top-14-final.png).
- The build tree of node-9 and top-14 is not on this machine. Run node-10
  ([runs/node-10.rst](runs/node-10.rst)) built the tile again from
  committed files with every figure of node-9, and `signoff run --release`
  on it gives SIGNOFF PASS hqr_node (28 checks, record 21 of 21;
  [runs/excerpts/node-10-signoff.txt](runs/excerpts/node-10-signoff.txt)).
  Run top-15 has rebuilt the top up to its tree, matching top-14 there; its
  route and fourth ECO are not run yet, so top-14's signed database is not
  on this machine either.
- Not run yet: the top's `signoff run --release`, which compares the
  recorded figures and holds every open item against the verdict (sign-off
  refuses `--release` with `--record`), and one `make signoff
  SIGNOFF_FLAGS=--release` from a clean clone. Release 1.1 waits for them.
- Top-13's ECOs rerouted the net of
  `g_feeder[1].u_feeder.g_entry[2].entry[58]_reg/SI` from the start;
  top-14's does not need it, and that setting runs at 2c4336d.

**Release 1.0 is commit fb33578**, the last release, of the RTL before
2b6b5c9: one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone gave
SIGNOFF PASS at both levels and the project's checks passed
([runs/release-1.0.rst](runs/release-1.0.rst)); its databases (node-8,
top-13) are not on this machine.

The top's sign-off and the hand-off read the tile's sign-off views, written
from the tile's own sign-off run (run views-1,
[runs/views-1.rst](runs/views-1.rst)): their input margins include the
tile's derates, which `write_timing_model` leaves out, each input is
characterised at the transition that top-14's routed database gives it, and
the outputs keep their capacitance. The project's flat timing keeps the
capacitance on the tiles' port nodes. RTL freeze was declared at 6a2b467;
since then the tile's RTL changed three times, each for a sign-off report
named in its commit (dd10849, 85556bf, a38a2b5), and the top's once, for the
two faults above (2b6b5c9). The history of every run is in
[runs/index.rst](runs/index.rst).

## Targets and results

Each figure names its run; the runs' commits are in
[runs/index.rst](runs/index.rst) and their records in `runs/`. Sign-off
figures are of node-9 (`signoff run --release`, 9aeeaa1) and of top-14's
fourth ECO (`signoff run --record`, f4146b2), the project's checks of
`signoff/checks/run_all.sh` on those two runs' outputs. Bench figures are of
the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS hqr_node (28 checks, at the release bars) and SIGNOFF PASS hqr_top (29 checks, a recording run, not at the release bars) | node-9; top-14 |
| Job interval | at most 416 cycles | 416 (busy time 404) | node and top benches |
| Node latency over the interval | at most 32 cycles, the same for every job | 407 - 416 = -9, spread 0 | node bench |
| Chip latency, first beat in to out | follows | 3260 cycles (8 x 407 + 4) | top bench |
| Rows stream in the workload | no underrun | 63% `rows_tready` (with two replaced packets), no underrun | top bench |
| Tile setup and hold | at least 0 at SS, 1.0 GHz, 5% OCV | setup +11.7 ps, hold +6.5 ps | node-9 |
| Top setup and hold | at least 0 | setup +18.4 ps (SS, feeder 3's FIFO read into its slot tag); hold +0.5 ps (FF, store 7's request word into store 3's SRAM address); every corner and mode met | top-14 |
| Flat timing over the hierarchy | at least 0 | met in func and shift at SS, TT and FF: setup +11.7 ps at SS (inside tile 2), hold +0.5 ps at FF (the same path as the top's sign-off) | top-14 (`signoff/checks/flat_timing.tcl`) |
| Slew | 320 ps at every corner | met at both levels at every corner (sign-off's electrical group) | node-9, top-14 |
| Tile skew and insertion | 80 ps, 350 ps | skew 48.7 ps, latency 251 ps, clock slew 44.6 ps | node-8 (node-9 the same) |
| Top clock pin slew and port skew | 60 ps at TT; 50 ps | 40.1 ps; 30.2 ps at SS, 24.6 at TT, 28.9 at FF | top-14 |
| Insertion and skew over the hierarchy | 600 ps, 100 ps | 548.0 and 85.1 ps at SS, 449.3 and 75.4 at TT, 396.2 and 72.9 at FF, func and shift | top-14 (`signoff/checks/clock_tree.tcl`) |
| Routing, DRC, LVS, rtl, equiv | clean, every register paired | pass at both levels; drc judges 40 of the tile's 196 windows and 1,042 of the top's 5,208 | node-9, top-14 |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.16% ([map](runs/node-8-drop.png), node-8); top 1.08% VDD, 0.92% VSS at the bump sites | node-9, top-14 |
| Power | follows | tile 21.15 mW; chip 280.3 mW (tiles at 21.15 mW, SRAMs at 3 mW each) | node-9, top-14 |
| Tile outline and utilisation | at most 18,830 um2, 58% | 137.214 x 137.16 um = 18,820 um2, 57.4% | node-8 (node-9 the same) |
| Top outline | at most 507,300 um2, about 3:1, channels at most 12 um | 1231.2 x 412.02 um = 507,277 um2; channels 11.87 to 11.92 um | top-7 on |
| Cells | about 28,000 a tile, 242,000 in all | 73,200 a tile at synthesis; in the final netlists 76,422 a tile, 44,589 in the top's own logic, 655,965 in all | node-9, top-14 (`signoff/checks/vt_share.py`) |
| Hold buffers | few | tile 1,691; top 4,556 after the tree, 657 at global route, 1,341 in the ECO | node-8, top-14 |
| SLVT share | at most 32% of cells | tile 16.5%, top's own 5.5%, chip 15.7% | top-14 (`signoff/checks/vt_share.py`) |
| Slot registers within 2 um | at least 95% | 100% | node-8 (node-9 the same) |
| Scan | every chain shifts | all 38 chains of the top (32 through the tiles) and the tile's 4 shift, 2,588 cycles at 5 ns | top-14 (`signoff/checks/scan_shift.py`) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels | node-9, top-14, `make ci` |

## Open items and known weaknesses

Open items with their figures stand in `signoff/pending`. The bench gaps and
the mutant triage are in the specification's verification section
(`doc/plan.rst`, Test gaps and Mutant triage). Weaknesses:

- The chip has 655,965 cells in its final netlists (top-14), not the 242,000
  planned: 73,200 a tile at synthesis against the estimate of 28,000
  (`signoff/pending`).
- The tile is read through three sets of views. The top's stages up to its
  route read them as `write_timing_model` writes them, its ECO reads copies
  without output capacitance (`flow/scripts/view_outputs.py`), and its
  sign-off and the hand-off read the sign-off views (Makefile, SIGN-OFF TILE
  VIEWS). One set for every stage needs the top rebuilt from synthesis.
- A Liberty arc has one table for setup and hold. The sign-off views follow
  each output's latest path at SS and TT and its earliest at FF, so they are
  optimistic for hold at SS and for setup at FF by the spread between the
  two (about 20 ps at SS and 5 to 9 ps at FF on average). Pin by pin they are
  off by up to 65 ps against flat timing (integration notes, Liberty view
  against flat timing). The top's flat timing, which passes at every corner,
  covers these paths.
- The sign-off views take each input's transition from top-14's routed
  database before its ECO (`runs/view_context.tcl`). A top whose clock tree
  or buffering changes needs them measured again.
- The last flop of four of the top's own scan chains is pulled by global
  placement to its `scan_out` port on the north edge, 285 um from its
  feeder; the tree builder clones its clock gate beside it, and the tree
  step hangs two such clones on their originals' leaf nets (top-13: 349 ps
  at one clone's clock pin). The top's ECO moves such a clone to a leaf
  within 60 um (`flow/hqr_top/eco_gate_clones.tcl`; top-14's had none to
  move); the fix at the cause needs the top rebuilt from placement
  (runs/top-13.rst).
- The flow's wire estimate reads about 20 ps better than the final
  extraction on the tile (node-8), which relies on its threshold-swap ECO for
  its last picoseconds; the top's ECO repairs hold on estimated wires to
  9 ps, of which top-14 keeps +0.5 ps at sign-off (FF, into store 3's
  SRAM; the SRAMs' views are typical only, so paths into them are
  estimates).
- The tile's ECO route holds unchanged nets as special nets, against which
  the router applies no corner-spacing or end-of-line rule (the top's ECO
  keeps every net ordinary, since its third ECO left 19 such markers). The
  tile's ECO reroutes one gated bank clock root without its double-spacing
  rule.
- The top's global route takes the spacing rule off three clock nets
  (top-14) to reach no overflow, and its taps are balanced in steps of one
  BUFx4 (about 28 ps). `flow/hqr_top/balance_top.tcl` counts 15 ps a buffer
  before a clock gate where the routed top gives 26 to 28, and the ECO
  trims the chains that overshoot (`flow/hqr_top/eco_clock_fix.tcl`).
- Inside the top's clock tree one buffer input
  (`clone_1_hqr_gate_tap_2_6_1/A`) sees a 244 ps transition at SS, within
  the 320 ps limit; the SDC sets no separate limit on clock paths
  (`signoff/checks/clock_tree.tcl` on top-14).
- Drc judges a fifth of each level's windows (40 of the tile's 196, 1,042 of
  the top's 5,208).
- The mutants that survive sign-off's check are triaged in `doc/plan.rst`:
  those that change nothing at the ports rest on two proofs and otherwise on
  a written reason with bench runs against the mutant, not a proof.
- Antenna bank column 0 (entries 0 to 7, 256 flops and 8 clock gates) is
  loaded by every job but never read by a lane.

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
| `make signoff` | both levels to their signed databases, `signoff run` at both levels (`SIGNOFF_FLAGS=--release` for the release bars), the project's checks and the floorplan checks |
| `make handoff` | hand-off views from the signed databases into `build/handoff` (doc/integration.rst) |
| `make handoff-boundary` | the tile's pins timed through its Liberty view and on flat timing, at SS |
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
