top-1: first placement of the top
=================================

The top was placed once, in a work folder of its own, with the views of a
placed tile (148.6 um a side, from before the tile's resizing in node-2), the
16 SRAMs and the top's own logic.

::

  top_plan: tile 148.608 x 148.5 um, die 1322.352 x 442.26 um (2.99:1), bands 100.6 um
  detailedplace__timing__setup__ws   -216.342
  detailedplace__timing__setup__tns  -970.863
  detailedplace__design__instance__count  78373

The worst paths are port paths, not logic:

::

  slack    depth unit         startpoint                                   endpoint
  -216.3   9     top          u_refl_port.refl_rsp_valid_reg/QN            refl_rsp_valid
  -150.0   7     top          u_chain_out.out_tag[3]_reg/QN                scan_out[36]
  -107.4   6     top          u_chain_in.node_tag[2]_reg/QN                scan_out[32]
  -69.6    7     top          u_rows_in.rows_tready_reg/QN                 rows_tready
  -29.3    18    u_refl_port  u_refl_port.merge_miss[0]_reg/QN             u_refl_port.refl_rsp_data[58]_reg/D

The output registers of the reflector port and of the rows input were placed
far from their pins on a die 1,322 um wide, and the top's scan chain outputs
leave from registers on the other side of the die. The fix is physical: place
each port register at its pin before global placement, as the slot script does
for the tile, and end each top chain next to its scan pin. The logic path in
the reflector port's merge (18 levels, -29 ps) is the only one that needs a
change in the RTL.

Not run on this database: the clock tree, hold repair and routing. The
picture is ``top-1-place.png``, drawn by ``runs/picture.py`` (the tiles show
as their outlines).
