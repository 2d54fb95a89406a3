node-2: tile placement at 1.0 GHz after the pipelining pass
===========================================================

Between node-1 and this run the RTL was reworked on the paths that node-1
reported, and synthesis moved to ABC's area script (which maps for delay)
with ``-noabc`` kept for the front end.

==============================  ====================================  =========
Change                          Path it shortened                     Commit
==============================  ====================================  =========
lane multiplier as carry-save   ``op_a``/``op_b`` to ``mul_*``        29fc113
rows, one add in stage 2
scale unit carry-save rows,     ``beta_ready`` and ``refl_mb`` to     d66948b
registered rounding masks       ``m1``, rounding
folded squares in the norm      ``sq_data`` to ``prod``, ``sum_q``    5286720
unit                            to ``sigma2``
square root radicand and 3R+1   ``remainder`` to ``remainder``        dd0d443
registers
reflector pairs picked a cycle  ``shift_pair`` to ``refl_v``          deb2877
ahead
CORDIC variables kept           ``shift`` to ``x``/``y``/``u``/``v``  a1f912d
pre-shifted
==============================  ====================================  =========

The schedule did not change: busy time 404 cycles, latency 407, reflector
words 42 to 397 cycles after the first beat, bit-exact on every node vector
set.

Synthesis settings were compared on the same RTL, each placed at 4 threads:

============================================  =======  ======  ======  ==========
Synthesis                                     WNS ps   TNS ns  SLVT    Cell area
============================================  =======  ======  ======  ==========
area script, ``-noabc`` (chosen)              +8.1     0       17.1%   9,949
area script without ``-noabc``                -25.4    -0.09   10.1%   9,666
area script and the adder map                 -254.6   -46.7   5.1%    9,228
============================================  =======  ======  ======  ==========

The adder map puts full-adder cells into the sequencer's control logic, whose
worst path then has 34 levels.

This run (the main flow at the chosen setting) sized the tile from the
scan-inserted netlist::

  tile_plan: 73165 cells, 9257 um2 synthesised, 9816 flops to scan (+716 um2), 9973 um2 scanned
  tile_plan: +6% growth gives 10601 um2 placed; at 58% the core is 135.216 x 135.270 um, die 137.376 x 137.43 um
  detailedplace__timing__setup__ws   5.40523
  detailedplace__timing__setup__tns  0
  slots: 6774 of 6774 registers (100.0%) within 2.0 um of their slots

The worst paths start at the sequencer's job counter and end at the norm
unit's inputs (17 levels, +5.4 ps). The clock tree, hold repair and routing
were not run on this netlist. The picture is ``node-2-place.png``, drawn by
``runs/picture.py`` from ``3_place.odb``.
