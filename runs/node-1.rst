node-1: first synthesis and placement of the tile
=================================================

The first pass took the tile from RTL at commit 31470fc through placement and
the clock tree, with ``LANES`` = 2, ``SYNTH_ARGS = -noabc``, no adder map and
LVT, RVT and SLVT cells.

Cell count and lane choice
--------------------------

Synthesis gave 76,345 cells (9,156 flip-flops, 160 clock gates) and
9,634 um2, against the plan's estimate of 28,000 cells. A generic Yosys count
of the same RTL by unit:

==================  ========
Unit                Cells
==================  ========
column registers    18,925
two lanes           19,346
scale               11,766
norm and CORDIC      8,054
reflector            4,438
sequencer              684
==================  ========

The excess comes from the multipliers (lanes, scale unit, squares) and the
read and write multiplexers of the 5,120-bit register banks. We keep
``LANES`` = 2: one lane gives a 740-cycle interval, which misses the
specification's 416, and it would remove only about a quarter of the cells.
The chip therefore holds about 8 x 76,000 + 24,000 cells, not 242,000. We
report this figure and neither pad nor cut function.

Placement
---------

The tile plan sized the die at 145.7 um a side (21,242 um2) from the
scan-inserted netlist with 16% growth, for 58% after repair. All 6,746 slot
registers were placed within 2 um of their slots.

::

  detailedplace__timing__setup__ws   -260.262
  detailedplace__timing__setup__tns  -120262
  cts__clock__skew__setup             153.005

The worst paths were the scale unit's multiplier operands
(``u_reflector.beta_ready_reg`` to ``u_scale.m1_*``, 33 levels, -260 ps) and
the lane multipliers' first stage (``op_a_*``/``op_b`` to ``mul_*``, 28 to
34 levels, about -200 ps). Unplaced, the same RTL read -2.6 ps, so placement,
wires, derate and uncertainty cost about 250 ps on these paths.

Fix that followed: the scale unit's operands are registered (0f49c83), and the
multipliers and rounding stages are being cut to about 16 to 20 levels a
stage. The tree's 153 ps of skew is over the tile's 80 ps limit and is the
next flow item.
