top-9: slew limits in the tile views, scan_en by clock, reg_clk row taps, SRAM clock buffers, denser M6/M7 straps
=================================================================================================================

The main flow from the floorplan to global route, 5 threads, on the views of
the routed node-4 tile regenerated with input slew limits. The top's netlist
is run top-8's (synthesis was not rerun, since neither the RTL of the top nor
its synthesis settings changed; ``1_synth.sdc`` was rewritten from the new
constraints by ORFS's ``do-1_synth``). Stages ran as ``make hqr_top-cts``
with ``-o`` on the tile's ``6_final.odb`` and the top's ``1_synth.odb``, then
ORFS's ``do-5_1_grt``. No detailed route was started. Slack is in ps.

What changed
------------

- **Tile views** (6d372c1). ``write_timing_model`` gives the tile's input
  pins no slew limit, so repair left the wires into the tiles' scan inputs
  unbuffered in run top-8 (53 fF, 777 ps). The views rule now writes the 320
  ps limit of the tile's own cells (the kit's ``default_max_transition``; the
  views' time unit is 1 ps) into every input pin of each corner's view.
  Regenerated from node-4's ``6_final.odb``, the views are unchanged apart
  from the 141 new ``max_transition`` lines; OpenSTA reads a limit of 320.00
  on every input pin at slow, typical and fast.
- **scan_en** (86da10f). In the flow, ``scan_en`` is now timed into each
  clock's registers from that clock (an input delay to ``reg_clk`` as well,
  no cross-clock launch, five cycles into ``clk``). Top-8's flow timed it into
  ``reg_clk`` against the 1 ns bound of the ``clk`` to ``reg_clk`` crossing
  (-591 at global route).
- **reg_clk tree** (9c0b82a). The register port's 82 registers stand in one
  row along the north edge, 589 um long and 3.6 um high. The builder's H-tree
  over that strip left its leaf buffers at the branch points, and leaf
  ``clknet_3_7__leaf_reg_clk`` drove 225 um of wire from x = 390 um out to
  ``u_regport.host_addr[6]_reg`` at x = 608 um: 197.1 ps at sign-off (TT).
  The row is now cut into 50 um segments with a tap at each, fed by a
  repeater chain from a root under the port.
- **SRAM clocks** (b22441c). An SRAM's clock pin loads 25 fF. Hung straight
  on the nearest leaf, feeder 7's SRAM was clocked 26 ps after its write
  registers (top-8 sign-off, FF), with 66 ps of clock slew, and missed its 50
  ps hold by 14.3 ps. Each SRAM now has a BUFx12f beside its clock pin, fed
  from the net above that leaf.
- **Grid** (9bd4032). M6 straps every 5.4 um and M7 every 4 um (10.8 and 16
  in top-8), sized in the plan's Power section; M8 and M9 unchanged.
- **Cloned clock gates** (051e02b). The first tree of this run stopped in the
  balance (``integer value too large``): the tree builder had cloned feeder
  1's entry gate 5 for one far register and left the clone's clock pin
  unconnected. The clone is now joined to the original gate's clock.
- **Buffer removal** (219e80e). The first global route's setup repair took
  21 buffers off the tiles' scan inputs for 0.8 ps and left 13 pins over the
  320 ps limit (up to 466.6 ps at ``u_node_0/scan_in[3]``). Setup repair now
  keeps slew repair's buffers (``SKIP_BUFFER_REMOVAL``). The tree and the
  global route were run again, and the figures below are from that second
  pass unless marked as the first.

Run
---

::

  placement      setup -30.7 at SS (24 endpoints, -343 in all; top-8 -47.8,
                 33, -579), worst scan_out[0] from u_node_0/scan_out[0];
                 no slew or capacitance miss (top-8: 4)
  tree           sram_clock: 16 SRAM clock pins on buffers of their own
                 balance_taps: 155 delay buffers on 41 taps, 28.0 ps a buffer
                 setup repair -2.2 (u_node_7/scan_in[0]); first pass -10.6
                 after removing 35 buffers; 10,226 hold buffers (top-8 10,820)
  global route   0 overflow (2.30% of the tracks, M6 3.92%, M7 0.61%),
                 769,502 um (top-8 764,664)
                 repair_design: 68 slew violations, 74 buffers
                 setup -42.06, TNS -543, 20 endpoints, worst u_node_1/scan_in[0]
                 1,067 hold buffers, hold +9.1 (FF)
                 max slew violation count 2 (hqr_tap_delay_13716099/A 329.5,
                 hqr_tap_delay_10116063/A 322.1); first pass 13, up to 466.6

Figures by corner come from an OpenROAD session of our own on the
global-route database (the same global route run afresh, propagated clocks,
``estimate_parasitics -global_routing``), since the flow's report merges the
corners. It reads setup -41.5 at SS (23 endpoints) and met at FF, hold met at
SS and -0.9 at FF (one endpoint, ``g_feeder[0]``'s SRAM ``wd_in[39]``), where
the flow's own repair ended at +9.1. The static drop comes from
``analyze_power_grid`` on the same database with the bump sites as the only
sources, sign-off's layer resistances, the macros' sign-off power (tile 21.54
mW, SRAM 5.82 mW) and the cells' power from run top-8's sign-off workload. The
same analysis on top-8's placed database reads 16.5 mV at tile 3, exactly
sign-off's figure, and 18.9 mV at an SRAM, where sign-off read 12.2. The VDD
run had no workload power (sign-off's outputs of top-8 had been cleared by a
newer run), so its cells took the tool's default activity: 327 mW in all
against 283 mW, which raises the SRAMs' drop most.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8
     - top-9
   * - Setup at SS, placed
     - -47.8 (33 endpoints)
     - -30.7 (24)
   * - Setup at SS, global route
     - -591 (flow-only scan_en), then -99.2 (scan_in[31])
     - -42.1 flow, -41.5 by corner (u_node_1/scan_in[0])
   * - Setup at FF, global route
     - -
     - met
   * - Hold at FF, global route (flow, after repair)
     - +11.7
     - +9.1 flow, -0.9 by corner
   * - Hold at SS, global route
     - -
     - met
   * - Overflow
     - 0
     - 0
   * - Slew misses at global route
     - 3, and 777 ps on an unlimited tile scan input
     - 2 in the flow's report (329.5 ps); 7 at SS by corner, worst 479.9 at
       ``place13569/A``
   * - reg_clk clock pin slew
     - 341 at global route, 197.1 at sign-off (TT)
     - 21.3 (SS, global route)
   * - SRAM clock pin slew
     - up to 86 (SS, placement estimate)
     - 27.7 to 29.0 (SS, global route)
   * - Feeder 7's SRAM clock against its write registers
     - +26 (sign-off, FF)
     - -1.3 late, +1.4 early (global route)
   * - Static drop, VSS (bump sites)
     - 2.35% at sign-off (tile 3)
     - 0.94% at the tiles, 1.34% at an SRAM (global route)
   * - Static drop, VDD (bump sites)
     - 2.02% at sign-off
     - 1.10% at the tiles, 1.52% at an SRAM (global route, cells at the
       tool's default activity)

Reading the worst paths
-----------------------

Setup at global route is short only on the tiles' scan inputs. The port
``scan_in[4]`` sits on the north edge over tile 1 and ``u_node_1/scan_in[0]``
on the tile's south-west corner, about 290 um away round the tile. Its input
delay counts 500 ps from the mean register arrival (608 ps), and the tile's
setup arc counts from its clock pin (281 ps), which leaves 138 ps for the
port, two BUFx12f and the wire (180 ps). Buffering no longer leaves the slew
over the limit, but the budget cannot be met across that distance. The
scan-in paths matter only in shift mode (5 ns). Sign-off's functional mode
still times them, because the tile's view has scan arcs in every mode. The
remaining setup misses at SS are the other tiles' scan inputs (-41 to -29).

The SRAM clocks now track their write registers within -36 to +22 ps (late
arrival), against +26 for feeder 7 alone in top-8, and every SRAM clock pin
sees 28 ps of slew. The one hold miss at FF by corner (-0.9 ps at feeder 0's
SRAM) reads +9.1 in the flow's own session; the rerouted wires differ.

The ``reg_clk`` registers now arrive over 62 to 232 ps (placement estimate on
top-8's placement), a spread that the register port's 5 ns budgets and its
asynchronous crossings absorb. The two clock slew misses that remain are the
first delay buffers of two region taps at the end of long feed wires from
their column (329.5 and 322.1 ps), as in top-8 (364 ps).

Not checked
-----------

- No detailed route, final report or sign-off run. The static drop is the
  flow's analysis at global route, not sign-off's.
- The grid (M6 every 5.4 um, M7 every 4 um) was probed later on this run's
  global-route database with the flow's deck on eight 15 um windows: no
  marker beyond the rules that stock blocks break (top-9-grid-probe.rst).
  That probe has no signal wires; only a routed sign-off judges the grid.
- The per-corner session reroutes the design, so its slack differs from the
  flow's by a few ps.
- 9 ``clk`` clock pins are over 60 ps at SS (worst ``u_node_2/clk``, 85.7 ps,
  on the trunk's leaf); sign-off judges clock slew at TT.
