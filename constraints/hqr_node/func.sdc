set hqr_mode func
source constraints/hqr_node/tile.sdc
