# ----------------------------------------------------------------------------
# synth_timing.tcl  Slow-corner timing of the synthesized netlist
# ----------------------------------------------------------------------------
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner views
foreach vt {LVT RVT SLVT} {
    foreach family {AO OA INVBUF SIMPLE SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach bank {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$bank.lib
}

read_verilog $::env(NETLIST)
link_design eoib_slice

read_sdc $::env(MODE_SDC)

# Summary
report_tns
report_wns
report_worst_slack -min

# Worst endpoints and paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
