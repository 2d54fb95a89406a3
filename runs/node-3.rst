node-3: tile through the clock tree and global route
====================================================

The node-2 placement was taken on through the clock tree, its repair and
global routing, with both corners loaded.

::

  cts__clock__skew__setup                     153.44   (before the post-tree repair)
  globalroute__timing__setup__ws              -2.42195
  globalroute__timing__hold__ws               11.5983
  globalroute__clock__skew__setup             162.86
  globalroute__design__instance__utilization  0.584041
  Total overflow                              0 / 0 / 0   (M2 52.7%, M3 55.2%, M4 33.1%, M5 29.4%)

Global routing has no overflow and the tile ends at 58.4% utilisation,
which confirms the 6% growth that the tile plan assumed. SLVT cells are
15.9% of the tile's cells after the tree, against the limit of 32%. Setup is within
3 ps of closure and hold is met at global route.

Two items remain open:

- Clock skew is 163 ps, against the tile's limit of 80 ps and the 60 ps
  designed for. The tree builder balances the 160 gated bank entries against
  the free branches coarsely. The next run builds the tree with the SRAM-free
  register tree and the M5 wire setting of the kit notes, and reads the skew
  at the registers with ``signoff/checks/clock_tree.tcl``.
- Detailed routing was started and stopped at 50% with 6,376 violations
  after 8 minutes, when this session's runs ended. It was not judged.
