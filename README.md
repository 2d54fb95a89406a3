# Kobellite-HQR

Kobellite-HQR is the eight-node Householder QR factorizer of a massive-MIMO
uplink chip. It factors the channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight copies of
one hardened node tile (`hqr_node`) form a chain from west to east under the
top (`hqr_top`), which also holds 8 feeder SRAMs with the channel rows and 8
reflector SRAMs that the symbol-rate detector reads. The kit is ASAP7 and the
core clock is 1.0 GHz at SS, 0.63 V, 100 C.

LAYOUT_PICTURE

**Status: not signed off.** The RTL, the model and both testbenches are
complete and pass. The tile and the top have been taken through placement
only. Routing, GDS, the hand-off views and a whole `signoff run` are still
open. Every figure below names the run that produced it; runs are recorded in
[runs/index.rst](runs/index.rst).

## Targets and results

TARGET_TABLE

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
