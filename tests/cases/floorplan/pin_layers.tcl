# -----------------------------------------------------------------------------
# pin_layers.tcl  One stream pin on the supply layer M8
# -----------------------------------------------------------------------------

set pin [find_port ib_rx_tvalid]
set box [$pin getBBox]
place_pin -pin_name [$pin getName] -layer M8 -pin_size {0.08 0.16} \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] 0.08]
