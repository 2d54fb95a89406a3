# Kobellite-HQR

Kobellite-HQR is the eight-node Householder QR factorizer of a massive-MIMO
uplink chip. It factors the channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight copies of
one hardened node tile (`hqr_node`) form a chain from west to east under the
top (`hqr_top`), which also holds 8 feeder SRAMs with the channel rows and 8
reflector SRAMs that the symbol-rate detector reads. The kit is ASAP7 and the
core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![Tile hqr_node after placement, run node-2](runs/node-2-place.png)

The tile after placement (run node-2, RTL a1f912d, drawn by `runs/picture.py`).

**Status: not signed off.** The RTL, the model and both testbenches are
complete and pass, with mutants in CI (coverage passes and joins CI at RTL freeze). The tile has been taken
through global routing and the top through placement. Detailed routing, GDS,
the hand-off views and a whole `signoff run` are still open, as are the
tile's clock skew and the top's placed slack (see `signoff/pending`). RTL
freeze has not been declared. Every figure below names the run that
produced it; runs are recorded in [runs/index.rst](runs/index.rst). The test
command is `make ci`, which `.ci/run` calls.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit
a1f912d or later (the schedule has not changed since). "Open" means not
measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Job interval | at most 416 cycles | 416 (busy time 404) | node and top benches, workload |
| Node latency over the interval | at most 32 cycles, the same for every job | 407 - 416 = -9, spread 0 | node bench, every run |
| Chip latency, first beat in to out | follows | 3260 cycles (8 x 407 + 4) | top bench, workload |
| Rows stream duty in the workload | no underrun | 64% `rows_tready`, no underrun | top bench, workload |
| Tile setup slack at SS, 1.0 GHz, 5% OCV | at least 0 at sign-off | +5.4 ps after placement | node-2 |
| Top setup slack at SS | at least 0 at sign-off | -184.6 ps after placement (reflector port merge and one port) | top-2 |
| Tile after the tree, at global route | setup and hold at least 0, skew 80 ps | setup -2.4 ps, hold +11.6 ps, skew 163 ps, 0 overflow | node-3 |
| Hold at FF on the routed layout, insertion | 350 / 600 ps insertion | open | |
| Tile outline and utilisation | square, 58% | 137.4 um square; 54.7% placed, 58.4% at global route | node-2, node-3 |
| Slot registers within 2 um | at least 95% | 100% (6,774 of 6,774) | node-2 |
| Chain pins | bit i at the same height within one track | 69 pairs, 0 apart | node-2, `make check-floorplan` |
| SLVT share | at most 32% of cells | 15.9% of the tile's cells after the tree | node-3 |
| Cells | about 28,000 a tile, 242,000 in all | 73,165 a tile at synthesis; about 620,000 in all | node-2 |
| Top outline | about 3:1, channels at most 12 um | 1232.5 x 412.3 um, 2.99:1 | top-2 |
| Static IR drop | 0.5% tile, 1.5% top | open | |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at both levels | `signoff run --only coverage,mutants` |
| Sign-off | SIGNOFF PASS at both levels | not run: no routed database yet | |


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
- The tile's clock skew (163 ps at global route) is over its limit, and
  nothing has been routed in detail.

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
