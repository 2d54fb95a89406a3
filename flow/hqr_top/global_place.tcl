# SUPPLIES OF NEW CELLS
global_connect
