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
complete and pass, with coverage and mutants in CI. The tile has been taken
to GDS and judged by a whole `signoff run` (run node-4): 24 checks pass
(among them gatesim, equiv, crossings, routing, drc, lvs, clocks, power and
ir); slack (setup -40.1 ps), electrical (slew), rtl and record fail and stand
in `signoff/pending`. The top has been placed and its tree built, but it
did not route (run top-5: no access point at the tiles' `chain_in_data[0]`
pin), and its clock insertion is about 800 to 1,040 ps against 600; no top
GDS or top sign-off run exists yet. RTL freeze has not been declared. Every
figure below names the run that produced it; runs are recorded in
[runs/index.rst](runs/index.rst). The test command is `make ci`, which
`.ci/run` calls.

## Targets and results

Figures come from the runs named in the last column; node-4 is on the
tile RTL of commit 1868b26 and flow commit 6a2b467, top-5 on commit 9cbe036. "Open" means not
measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Job interval | at most 416 cycles | 416 (busy time 404) | node and top benches, workload |
| Node latency over the interval | at most 32 cycles, the same for every job | 407 - 416 = -9, spread 0 | node bench, every run |
| Chip latency, first beat in to out | follows | 3260 cycles (8 x 407 + 4) | top bench, workload |
| Rows stream duty in the workload | no underrun | 64% `rows_tready`, no underrun | top bench, workload |
| Tile setup slack at SS, 1.0 GHz, 5% OCV | at least 0 at sign-off | -40.1 ps at sign-off (99 endpoints); +0.24 ps at global route | node-4 |
| Tile hold, skew, insertion | hold at least 0; skew 80 ps, insertion 350 ps | hold +1.5 ps, skew 44.7 ps, latency 263 ps at SS (sign-off) | node-4 |
| Tile routing, DRC, LVS | clean | router 0 violations; drc, lvs, routing pass | node-4 |
| Top setup slack at SS | at least 0 at sign-off | -87.9 ps placed (top-3); -289.2 ps placed with the clocked tile views (top-5) | top-3, top-5 |
| Top insertion and skew | 600 ps, 100 ps over the hierarchy | tile registers 755 to 818 ps, top registers up to 1,040 ps (placement parasitics) | top-5 |
| Tile outline and utilisation | square, 58% | 137.4 um square; 54.7% placed, 58.4% at global route | node-2, node-3 |
| Slot registers within 2 um | at least 95% | 100% (6,774 of 6,774) | node-2 |
| Chain pins | bit i at the same height within one track | 69 pairs, 0 apart | node-2, `make check-floorplan` |
| SLVT share | at most 32% of cells | 15.9% of the tile's cells after the tree | node-3 |
| Cells | about 28,000 a tile, 242,000 in all | 73,165 a tile at synthesis; about 620,000 in all | node-2 |
| Top outline | about 3:1, channels at most 12 um | 1232.5 x 412.3 um, 2.99:1 | top-2 |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.19% at its pins; top open | node-4 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at both levels | `signoff run --only coverage,mutants` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF FAIL (slack, electrical, rtl, record); top: not run | node-4 |


## Known weaknesses

- The top bench checks a job that met an underrun only on its tag, its zero
  antenna words and its pivot word fields, not bit for bit.
- Not tested: the stale rule at exactly six jobs before, a change of
  `CTRL.chain_first` in mid-run, random idle cycles from the rows source
  (the bench option exists, no run uses it), counter wrap.
- The reflector read check accepts any value that the word held while the
  read was outstanding, not the value of one exact cycle.
- No vector set has pivot columns with sigma2 of 7 to 16 bits; the wr
  saturation to 24 bits is never reached, and is believed unreachable.
- The CORDIC's reference values on the axes and diagonals come from the
  model itself, checked against exact trigonometry only within a tolerance.
- The tile misses setup by 40 ps after extraction and its slew limit on up
  to 63 pins; no ECO round has been run.
- The command's rtl check finds 785 register next states and rows_tag
  differing between the tile's final netlist and its RTL, while equiv
  (final against synthesis), gatesim and the bench pass. The cause is not
  known yet.
- The top's clock tree is far over its insertion limit and its hold repair
  stops at the resizer's buffer cap; the planned trunk is not built. The
  top did not route, because of one tile pin without an access point.
- 2,883 of the tile's 4,854 hold buffers serve scan inputs.
- The project's own checks (flat timing, clock tree over the hierarchy,
  scan shift, SLVT and IR shares) need both levels' sign-off outputs and
  have not run on routed data.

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
| `make check-floorplan` | floorplan, pin, slot and scan targets on the placed tile |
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
