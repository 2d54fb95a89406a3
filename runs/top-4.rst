top-4: top clock tree trials
============================

The top was placed with the port registers at their pins and the views of
the node-4 tile after its tree (insertion at SS: 298 to 339 ps, mean 312),
then taken through the clock tree three times in a scratch work area,
4 threads. Arrivals are at SS on the tree as built, with placement
parasitics.

1. Stock settings (buffers from the builder's own characterisation): a BUFx8
   every 23 to 46 um, an H-tree that runs out to x = 968 um and back for a
   register at x = 642 um, and five delay buffers at the register tree's
   root to match the tile insertion. The latest register was clocked
   1,498 ps after ``clk`` (clock wires estimated at the platform's
   51 ohm/um).
2. Clock wires estimated on M7 (12.5 ohm/um) and routed on M6 and M7,
   buffers every 120 um from BUFx16f, BUFx12f and BUFx8:

   ::

     tile clock pins             475 to 550 ps
     tile registers              787 to 862 ps   (pins plus 312)
     top registers, percentiles  1%: 238 (reg_clk domain), 10%: 817,
                                 50%: 871, 90%: 932, max 1,167 ps
     delay buffers at the roots  18 on the register tree (about 360 ps),
                                 5 on the macro tree (about 120 ps)

   The path to tile 0's clock pin spends 174 ps between the port and the
   root of the macro tree in buffers that placement put on the clock's input
   wire, 120 ps in delay buffers and 340 ps in the trunk across 450 um.
3. The same tree with repair: setup repaired; hold repair found 6,792
   endpoints, the worst -396 ps at ``u_rows_in.port_data[56]``, a port
   register at the die's edge that the tree clocks about 300 ps after the
   mean arrival from which the port budgets count, and stopped at the
   resizer's buffer cap (RSZ-0060).

Findings: the top's insertion is about 870 ps against the limit of 600, and
the spread across the die is too wide for the port budgets. The limit leaves
the top 288 ps to reach a tile's clock pin, since the tile takes 312 ps, and
the farthest tile pin is about 730 um from the clock port. That needs the
planned trunk on M6 and M7 with few large buffers, no delay chains ahead of
it, and the port registers clocked from taps near them, and a shorter tile
tree. None of that was built in this run; the main flow takes setting 2,
with hold repair allowed to stop at the cap, so that the top reaches GDS
and sign-off.
