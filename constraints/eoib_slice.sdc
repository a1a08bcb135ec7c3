# ----------------------------------------------------------------------------
# eoib_slice.sdc  Flow constraints, functional clocks, test pins free
# ----------------------------------------------------------------------------
set clk_period     1000
set ref_clk_period 6400
set eth_budget     400
set ib_budget      450

source constraints/eoib_slice_common.sdc
