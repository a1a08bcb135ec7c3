# -----------------------------------------------------------------------------
# kit.tcl  ASAP7 views at the slow corner
# -----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set macros       {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# Slow corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach file [list \
            asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/$file
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

set_thread_count $::env(NUM_THREADS)
