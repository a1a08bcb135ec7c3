# -----------------------------------------------------------------------------
# west_pins.tcl  Clock pin moved 10 um off mid-height
# -----------------------------------------------------------------------------

set clock [find_port clk]
set box [$clock getBBox]
place_pin -pin_name clk -layer M4 -pin_size {0.084 0.024} \
    -location [list 0.042 [expr {([$box yMin] + [$box yMax]) / 2000.0 + 10.0}]]
