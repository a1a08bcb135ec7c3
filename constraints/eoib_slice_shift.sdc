# ----------------------------------------------------------------------------
# eoib_slice_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------
# Both clocks come from the tester at the shift rate
set clk_period     10000
set ref_clk_period 10000
set eth_budget     4000
set ib_budget      4000
set test_value     1

source constraints/eoib_slice_common.sdc
