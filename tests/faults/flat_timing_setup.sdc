# deliberate test bug: 600 ps more setup uncertainty on clk than the specification's 30 ps, which no core path can absorb, so flat_timing must fail on setup
source constraints/hqr_top/func.sdc
set_clock_uncertainty -setup 630 [get_clocks clk]
