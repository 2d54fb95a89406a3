set hqr_mode shift
source constraints/hqr_node/tile.sdc
