# ----------------------------------------------------------------------------
# eoib_slice_common.sdc  Clocks, ports and crossing shared by all modes
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name ref_clk -period $ref_clk_period [get_ports ref_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ref_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ref_clk}]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The banks have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Test pins
# ============================================================================
set test_pins [get_ports {scan_en test_mode}]

if {[info exists test_value]} {
    # Scan shift and the reset bypass are on in shift mode and off in func
    set_case_analysis $test_value $test_pins
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ============================================================================
# Ethernet streams
# ============================================================================
set eth_inputs  [get_ports {eth_rx_tdata* eth_rx_tkeep* eth_rx_tuser* eth_rx_tlast eth_rx_tvalid eth_tx_tready}]
set eth_outputs [get_ports {eth_tx_tdata* eth_tx_tkeep* eth_tx_tuser* eth_tx_tlast eth_tx_tvalid eth_rx_tready}]

set_input_delay  {*}$core -max $eth_budget $eth_inputs
set_input_delay  {*}$core -min 0           $eth_inputs
set_output_delay {*}$core -max $eth_budget $eth_outputs
set_output_delay {*}$core -min 0           $eth_outputs

# ============================================================================
# InfiniBand streams
# ============================================================================
set ib_inputs  [get_ports {ib_rx_tdata* ib_rx_tkeep* ib_rx_tlast ib_rx_tvalid ib_tx_tready}]
set ib_outputs [get_ports {ib_tx_tdata* ib_tx_tkeep* ib_tx_tuser* ib_tx_tlast ib_tx_tvalid ib_rx_tready}]

set_input_delay  {*}$core -max $ib_budget $ib_inputs
set_input_delay  {*}$core -min 0          $ib_inputs
set_output_delay {*}$core -max $ib_budget $ib_outputs
set_output_delay {*}$core -min 0          $ib_outputs

# ============================================================================
# Scan and test
# ============================================================================
set other_budget [expr {0.4 * $clk_period}]
set ref_budget   [expr {0.4 * $ref_clk_period}]
set reference    [at_mean_arrival ref_clk]

# Chain 15 holds the ref_clk flops alone, so its ports belong to ref_clk
set core_scan_in  [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max $other_budget $core_scan_in
set_input_delay  {*}$core -min 0             $core_scan_in
set_output_delay {*}$core -max $other_budget $core_scan_out
set_output_delay {*}$core -min 0             $core_scan_out

set_input_delay  {*}$reference -max $ref_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$reference -min 0           [get_ports {scan_in[15]}]
set_output_delay {*}$reference -max $ref_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reference -min 0           [get_ports {scan_out[15]}]

if {![info exists test_value]} {
    # The flow times both modes at once. scan_en and test_mode change only
    # between modes and in 100 MHz shift, so bound them to the shift period;
    # a core period would force an 11,000-flop scan_en tree to 600 ps.
    set_max_delay 10000 -ignore_clock_latency -from $test_pins
    # Static test pins in the flow, see above
    set_false_path -hold -from $test_pins
}

# ============================================================================
# Resets
# ============================================================================
set resets [get_ports {rst_n ref_rst_n}]

if {[info exists test_value] && $test_value} {
    set_input_delay {*}$core      -max $other_budget [get_ports rst_n]
    set_input_delay {*}$core      -min 0             [get_ports rst_n]
    set_input_delay {*}$reference -max $ref_budget [get_ports ref_rst_n]
    set_input_delay {*}$reference -min 0             [get_ports ref_rst_n]
} elseif {[info exists test_value]} {
    # Outside test mode both resets are asserted asynchronously and reach
    # only their synchronizers. Bound them from the pin to one core period.
    set_max_delay 1000 -ignore_clock_latency -from $resets
    # Removal of the asynchronous resets is resolved by the second stage
    set_false_path -hold -from $resets
} else {
    # The flow times both modes at once: the func bound above for setup,
    # and hold into the timed reset stages as shift mode states it, so that
    # hold repair sees the bypass path. Removal at the asynchronous stages
    # stays untimed, as in func.
    set_input_delay  {*}$core      0 [get_ports rst_n]
    set_input_delay  {*}$reference 0 [get_ports ref_rst_n]
    set_max_delay 1000 -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets -to [get_cells -filter "ref_name =~ DFFASR*" *]
}

# ============================================================================
# Aging tick crossing
# ============================================================================
set tick_sync [get_pins u_timebase.u_toggle_sync.u_first/D]

# The toggle is the only signal from ref_clk to clk, and it enters a
# two-flop synchronizer. Bound the wire to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to $tick_sync
# No hold relation between the unrelated clocks of the synchronizer
set_false_path -hold -from [get_clocks ref_clk] -to $tick_sync
