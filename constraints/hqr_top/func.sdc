set hqr_mode func
source constraints/hqr_top/top.sdc
