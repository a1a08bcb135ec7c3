# ----------------------------------------------------------------------------
# eoib_slice_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------
set clk_period     1000
set ref_clk_period 6400
set eth_budget     400
set ib_budget      450
set test_value     0

source constraints/eoib_slice_common.sdc
