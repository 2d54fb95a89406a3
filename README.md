# Kobellite-HQR

Kobellite-HQR is the eight-node Householder QR factorizer of a massive-MIMO
uplink chip. It factors the channel of 64 antennas and 8 users into an
upper-triangular R and the rotated receive vector z = Q^H y. Eight copies of
one hardened node tile (`hqr_node`) form a chain from west to east under the
top (`hqr_top`), which also holds 8 feeder SRAMs with the channel rows and 8
reflector SRAMs that the symbol-rate detector reads. The kit is ASAP7 and the
core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![Tile hqr_node after routing, run node-6](runs/node-6-final.png)

The routed tile (run node-6, RTL dd10849, drawn by `runs/picture.py`).

**Status: not signed off.** The RTL, the model and both testbenches are
complete and pass, with coverage and mutants in CI. Both levels have been
routed to GDS and judged by whole `signoff run`s; their figures are in
`runs/signoff.csv` and every miss is in `signoff/pending`.

- Tile, run node-6 (RTL dd10849, flow 50a5579, [runs/node-6.rst](runs/node-6.rst)):
  23 checks pass (among them routing, drc, lvs, equiv, gatesim, crossings,
  clocks, power, ir and goals). Open: setup -18.6 ps at SS (9 endpoints;
  node-4 -40.1 ps), slew up to 328 ps at FF on 14 pins (the tile's SDC set
  no limit, so the flow did not see them; it does now), and the rtl check
  (65 registers behind flops that synthesis merged; fixed in the RTL after
  node-6, not yet built). A threshold-flavour ECO (`make hqr_node-eco`) took
  setup to +16.3 ps and passed slew, but its first form left 33 nets open,
  since the flavours' pin shapes differ. The form that routes those nets
  again swept the whole tile in its detailed route (1,632 violations after
  the first iteration) and was stopped unjudged.
- Top, run top-8 (flow ddfb4a0, on node-4's views, [runs/top-8.rst](runs/top-8.rst)):
  drc, grid and port skew pass; setup misses by 151.9 ps on unbuffered scan
  inputs to the tiles, hold by 14.3 ps at FF, slew on 4 pins, clock slew at
  TT (reg_clk tree) and IR drop (2.35% against 1.5%). On flat timing of the
  routed design the clock tree meets 600 ps of insertion and 100 ps of skew
  at every corner (542.2 and 81.0 ps at SS), and tile-internal paths read
  exactly the tile's own slack ([runs/top-8-flat.rst](runs/top-8-flat.rst)).
- Top, run top-9 (to global route only, [runs/top-9.rst](runs/top-9.rst)):
  the tile's views carry the 320 ps input slew limit, `scan_en` is timed by
  clock, the reg_clk row has its own taps, each SRAM clock its own buffer,
  and the grid has M6 every 5.4 um and M7 every 4 um. Setup -41.5 ps at SS
  remains on the tiles' scan inputs, clock pin slew on reg_clk fell from 341
  to 21 ps, and the flow's drop analysis reads 0.94% (VSS) and 1.10% (VDD) at the
  tiles, 1.52% at the worst SRAM.

The RTL, the tile's SDC and both floorplan scripts changed after node-6
(commits 85556bf, a38a2b5, 41dc4b6, 226a20d), so a plain `make` rebuilds
both levels from synthesis; node-6 and top-8 were built in steps, as their
records say. RTL freeze is declared below. Every figure names the run that
produced it; runs are recorded in [runs/index.rst](runs/index.rst). The test
command is `make ci`, which `.ci/run` calls.

![Top hqr_top after routing, run top-8](runs/top-8-final.png)

The routed top (run top-8, drawn by `runs/picture.py`; the tiles appear as
outlines).

## RTL freeze

RTL freeze is declared at commit 6a2b467, the RTL of both routed levels
(tile RTL unchanged since 1868b26). From here on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. Since the freeze the tile's RTL changed three times, each for a
sign-off report: the bank's read selects and cycle 9's decode are
registered a cycle early (dd10849, node-4's worst paths), the selects are
kept as antenna flags so that synthesis merges no register (85556bf, node-6's
rtl check), and Icarus reads the decode (a38a2b5, the four-state check).

## Targets and results

Figures come from the runs named in the last column: node-6 is on the tile
RTL of commit dd10849 and flow commit 50a5579, judged by sign-off at commit
d83f5b2; node-4 on RTL 1868b26 and flow 6a2b467; top-8 on flow ddfb4a0 with
node-4's views; top-7 on the top RTL of 6a2b467 and flow 372f0a9. Later
changes (listed under Status) are not in these figures. "Open" means not
measured yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Job interval | at most 416 cycles | 416 (busy time 404) | node and top benches, workload |
| Node latency over the interval | at most 32 cycles, the same for every job | 407 - 416 = -9, spread 0 | node bench, every run |
| Chip latency, first beat in to out | follows | 3260 cycles (8 x 407 + 4) | top bench, workload |
| Rows stream duty in the workload | no underrun | 64% `rows_tready`, no underrun | top bench, workload |
| Tile setup slack at SS, 1.0 GHz, 5% OCV | at least 0 at sign-off | -18.6 ps at sign-off (9 endpoints, node-4: -40.1 ps, 99); +16.3 ps after the VT ECO, whose first layout left 33 nets open | node-6 |
| Tile slew | 320 ps at every corner | 320.2 ps at SS on 1 pin, up to 328 ps at FF on 14 pins; the VT ECO's layout passes | node-6 |
| Tile hold, skew, insertion | hold at least 0; skew 80 ps, insertion 350 ps | hold +7.9 ps (FF), skew 39.2 ps, latency 252 ps at SS, clock slew 35.4 ps (sign-off) | node-6 |
| Tile routing, DRC, LVS | clean | router 0 violations after 17 iterations; drc, lvs, routing pass | node-6 |
| Tile hold buffers | few | 1,468 after the tree with chains ordered by leaf clock net (node-4: 4,854, 2,883 on scan inputs) | node-6 |
| Top routing | no overflow, clean | global route 0 overflow; router 0 violations after 8 iterations; sign-off routing and lvs pass; drc: M6.W.2 and V6.S.1-2-3 in the grid's via stacks (top-7). Top-8: 0 overflow, 0 router violations after 5 iterations | top-7, top-8 |
| Top setup and hold | at least 0 at sign-off | top-7: setup -31.2 ps at SS (9 endpoints), -39.6 ps on outputs; hold -32.3 ps at SS, -61.7 ps at FF (478 endpoints); shift mode's register port inputs -762 ps. Top-8: setup -151.9 ps (scan inputs to the tiles, 8 endpoints), -6.6 ps on outputs; hold -9.1 ps at SS, -14.3 ps at FF (64); shift mode meets its budgets | top-7, top-8 |
| Top insertion and skew | 600 ps, 100 ps over the hierarchy | 542.2 and 81.0 ps at SS, 439.3 and 61.2 at TT, 382.2 and 53.6 at FF, on flat timing of the routed design (top-7: 605.4 and 131.2 at SS) | top-8, `signoff/checks/clock_tree.tcl` |
| Flat timing over the hierarchy | at least 0 | setup -297.0 ps at SS in func (scan_in[4] into tile 1; tile-internal paths read the tile's own -40.1 ps), hold -9.1 ps | top-8, `signoff/checks/flat_timing.tcl` |
| Tile outline and utilisation | at most 18,830 um2, 58% | 137.268 x 137.16 um = 18,828 um2, 57.3% (node-6); the outline is now frozen at node-4's 137.214 x 137.16 um | node-6 |
| Slot registers within 2 um | at least 95% | 100% (6,774 of 6,774) | node-2 |
| Chain pins | bit i at the same height within one track | 69 pairs, 0 apart | node-2, `make check-floorplan` |
| SLVT share | at most 32% of cells | 14.4% of the tile's cells at global route (node-6); 15.4% of the chip (top-7) | node-6, top-7, `signoff/checks/vt_share.py` |
| Cells | about 28,000 a tile, 242,000 in all | 73,142 a tile at synthesis, 75,642 placed; about 620,000 in all | node-6 |
| Top outline | at most 507,300 um2, about 3:1, channels at most 12 um | 1231.2 x 412.02 um = 507,277 um2, 2.99:1; channels 11.87 to 11.92 um (`make check-floorplan-hqr_top CHECK_STAGE=6_final`) | top-7 |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.15% at its pins (node-6); top-8 at sign-off 2.35% (VSS) and 2.02% (VDD) from the bump sites; top-9's grid 0.94% (VSS) and 1.10% (VDD) at the tiles, 1.34% and 1.52% at an SRAM, in the flow's analysis at global route | node-6, top-8, top-9 |
| Scan shift | every chain shifts its pattern | tile: 4 chains of 2,454 flops pass; top: 38 chains pass | node-4, top-7, `signoff/checks/scan_shift.py` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels (top: lines 99.9%, 27 of 30 and 15 of 20 mutants caught) | `signoff run --only coverage,mutants` |
| Sign-off | SIGNOFF PASS at both levels | tile: 23 checks pass, open slack, electrical, rtl (node-6); top: drc, grid, port skew pass, open slack, electrical, clocks, ir, levels (top-8) | node-6, top-8 |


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
- Node-6 is not built from HEAD: the tile's RTL (85556bf, a38a2b5), its SDC
  (the 320 ps slew limit) and the frozen outline came after it. Its layout
  was built in steps by hand (tree with `make`, global and detailed route
  with ORFS's steps at 10 threads, the ECO with ORFS's steps), as
  runs/node-6.rst says. Its die (137.268 um wide) is one site wider than
  the frozen outline.
- The VT ECO routes the nets of swapped cells again, but its detailed route
  takes the whole tile in its first iteration (22 GB, 1,632 violations on
  node-6) and has not finished; the signed database it would give
  (`build/orfs/results/asap7/hqr_node/eco`, which `signoff/hqr_node.toml`
  names) does not exist yet.
- The flow's wire estimate is scaled to the extraction on node-4's nets
  (C x1.05, R x0.96 on M2 to M5); on node-4's worst endpoints it still read
  8 ps (median) to 24 ps better than sign-off, and node-6 lost 40 ps from
  global route (+21.5 ps, scaled) to sign-off (-18.6 ps).
- Detailed route of the tile takes about 3 hours and 26 GB, and ORFS allows
  64 iterations: node-6 spent five of them on one spacing marker.
- Taps are balanced in steps of one BUFx4 (about 28 ps).
- Hold repair after the top's tree added 10,226 buffers in top-9 (top-8:
  10,820); its worst endpoints are port registers' data inputs and scan
  inputs.
- The top's scan inputs to the tiles cannot meet their functional-mode
  budget across up to 290 um of wire (top-9: -41.5 ps at global route);
  the paths matter only in shift mode, but sign-off's functional mode times
  them through the tile's view.
- Top-9's M7 straps every 4 um have not been through DRC; M6 every 5.4 um
  was clean of rules beyond stock ones in five windows of a probe.
- Top-9 and top-8 stand on node-4's views; no top has been built on node-6.
- The tile's Liberty view is about 30 ps optimistic against flat timing on
  the chain and rows pins, and 78 ps (up to 145 ps) on the scan inputs,
  where flat timing follows the unbuffered top wire into the tile (top-8).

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
| `make hqr_node-eco`, `make hqr_top-eco` | a level's ECO stage on its routed database (flow variant `eco`; the tile's swaps threshold flavours only and routes the swapped cells' nets again) |
| `make signoff` | every level to its signed database (the tile's ECO variant, the top's final), `signoff run` at both levels, the project's checks and the floorplan checks |
| `make handoff` | hand-off views from the signed databases into `build/handoff` (doc/integration.rst) |
| `python3 flow/scripts/rc_compare.py EST.spef EXT.spef` | the flow's wire estimate against sign-off's extraction, net by net |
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
