top-2: top placement with the closed tile
=========================================

The top was placed again in the main flow with the views of the node-2 tile
(137.4 um a side), which shrank the die from 1,322 x 442 um to
1,232 x 412 um.

::

  top_plan: tile 137.376 x 137.43 um, die 1232.496 x 412.29 um (2.99:1), bands 91.1 um
  detailedplace__timing__setup__ws   -184.624
  detailedplace__timing__setup__tns  -3837.63

  slack    depth unit         startpoint                                   endpoint
  -184.6   10    top          u_refl_port.refl_rsp_valid_reg/QN            refl_rsp_valid
  -123.2   19    u_refl_port  u_refl_port.merge_miss[0]_reg/QN             u_refl_port.refl_rsp_data[61]_reg/D
  -99.4    18    u_refl_port  u_refl_port.merge_miss[0]_reg/QN             u_refl_port.refl_rsp_data[42]_reg/D

The top's scan output paths of top-1 are gone, because each top chain now
takes its scan pins over the strip that it is stitched in. Two causes remain,
both in the reflector port:

- The response merge registers sit beside the store pairs, spread over the
  whole die, while ``refl_rsp_data`` and its enable sit in the north band near
  the centre. One cycle carries the merge result about 600 um and through the
  enable of 64 registers. The fix is a second merge stage (one more cycle of
  response latency, still above the stated minimum of 5) with its registers
  at the centre, and the response check moved behind it.
- ``refl_rsp_valid`` leaves from a register that is placed far from its pin.
  Port registers of the top must be placed at their pins before global
  placement, as the slot script does for the tile.

Neither fix was made in this run. The clock tree, hold repair and routing
were not run on the top. The picture is ``top-2-place.png``, drawn by
``runs/picture.py`` (the tiles show as their outlines).
