Runs
====

One row for each run of the physical flow. Slack is at the slow corner (SS,
0.63 V, 100 C) with the 5% derate and 30 ps of setup uncertainty, in ps.
Area is the standard-cell area in um2. A dash means the stage did not produce
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - node-1
     - hqr_node
     - 31470fc
     - clock tree
     - -260 (placed), -305 (tree)
     - -120262 (placed)
     - -280 (tree, before repair)
     - -
     - -
     - 11397 (placed)
     - node-1.rst
   * - node-2
     - hqr_node
     - a1f912d
     - placement
     - +5.4
     - 0
     - -
     - -
     - -
     - 10011
     - node-2.rst
   * - top-1
     - hqr_top
     - 2868410, views of a placed tile
     - placement
     - -216.3
     - -971
     - -7.5 (placed, ideal clocks)
     - -
     - -
     - 194749 (with macros)
     - top-1.rst
   * - top-2
     - hqr_top
     - b149199, views of the node-2 tile
     - placement
     - -184.6
     - -3838
     - -6.6 (placed, ideal clocks)
     - -
     - -
     - 169082 (with macros)
     - top-2.rst
   * - node-3
     - hqr_node
     - 766e24a
     - global route (detailed route stopped)
     - -2.4
     - -
     - +11.6
     - 0
     - 6376 at 50% of detailed route
     - -
     - node-3.rst
