# -----------------------------------------------------------------------------
# outputs.tcl  Final database, DEF, netlist, GDS and parasitics
# -----------------------------------------------------------------------------

set final $::env(BLOCK_DIR)/final
file mkdir $final

# =============================================================================
# Database, DEF and netlist
# =============================================================================

# Extraction drops the router's patches, so everything is written first.
write_db  $final/eoib_slice.odb
write_def $final/eoib_slice.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/eoib_slice.v

# =============================================================================
# GDS
# =============================================================================

# A run-time copy of the platform's technology file with absolute LEF paths,
# since its own paths count from the folder of the DEF.
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lef_files $lef_dir/$macro.lef
}
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set entries ""
foreach file $lef_files {
    append entries "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $entries technology
set handle [open $final/eoib_slice.lyt w]
puts -nonewline $handle $technology
close $handle

# The kit has no layout for the banks, which stay empty cells.
set cell_gds {}
foreach vt {L R SL} {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $macros {
    if {[file exists $platform_dir/gds/$macro.gds]} {
        lappend cell_gds $platform_dir/gds/$macro.gds
    }
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=eoib_slice \
    -rd in_def=$final/eoib_slice.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd layer_map= \
    -rd tech_file=$final/eoib_slice.lyt \
    -rd out_file=$final/eoib_slice.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# =============================================================================
# Parasitics
# =============================================================================

# The platform's extraction rules have one corner, which serves both the
# slow and the fast timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $final/eoib_slice.$corner.spef
}
