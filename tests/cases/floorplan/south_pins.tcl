# -----------------------------------------------------------------------------
# south_pins.tcl  Two data bits of one lane swapped
# -----------------------------------------------------------------------------

set first  [find_port eth_rx_tdata\[8\]]
set second [find_port eth_rx_tdata\[9\]]
set first_box  [$first getBBox]
set second_box [$second getBBox]
place_pin -pin_name [$first getName] -layer M5 -pin_size {0.024 0.084} \
    -location [list [expr {([$second_box xMin] + [$second_box xMax]) / 2000.0}] 0.042]
place_pin -pin_name [$second getName] -layer M5 -pin_size {0.024 0.084} \
    -location [list [expr {([$first_box xMin] + [$first_box xMax]) / 2000.0}] 0.042]
