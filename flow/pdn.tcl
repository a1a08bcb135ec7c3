# -----------------------------------------------------------------------------
# pdn.tcl  Well taps and power grid
# -----------------------------------------------------------------------------

# =============================================================================
# Taps
# =============================================================================

# Rows are cut 2 um clear of every macro, which is the macros' keep-out.
tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -distance       25 \
    -halo_width_x   2 \
    -halo_width_y   2

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================

# M5 straps repeat every 5.4 um, so every 10 um macro channel (6 um of rows
# inside the keep-outs) holds a whole VDD and VSS pair over its rails. M6 and
# M7 are twice as dense as first planned. With them at 10.8 and 21.6 um, the
# XOR trees of the ICRC units dropped 14% at the slow corner, against 8% now.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Stock via arrays break the cut spacing rules between these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Macro grid
# =============================================================================

define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32} \
    -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
