# -----------------------------------------------------------------------------
# corners.tcl  ASAP7 views at the slow and fast corners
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

# Setup at SS, hold at FF, unless the caller names its corners
# The banks have a single view, read into every corner. The SDC derates it.
if {![info exists timing_corners]} {
    set timing_corners {slow SS fast FF}
}
suppress_message STA 1212
define_corners {*}[dict keys $timing_corners]
dict for {corner process} $timing_corners {
    foreach vt {LVT RVT SLVT} {
        foreach file [list \
                asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/$file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

set_thread_count $::env(NUM_THREADS)
