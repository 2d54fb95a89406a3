set hqr_mode shift
source constraints/hqr_top/top.sdc
