# ----------------------------------------------------------------------------
# pow_top.sdc  Top constraints with a setup margin no layout can meet
# ----------------------------------------------------------------------------

source constraints/pow_top.sdc

# 400 ps of setup uncertainty on clk leaves every register path short
set_clock_uncertainty -setup 400.0 [get_clocks clk]
