# -----------------------------------------------------------------------------
# station_moves_patch.tcl  Yosys mapping of the station-move gate patch
# -----------------------------------------------------------------------------
yosys -import

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set out          $::env(PATCH_DIR)
file mkdir $out

# =============================================================================
# Cells
# =============================================================================

# ABC reads no compressed Liberty, so the SS views are unpacked here. Logic
# comes from LVT and RVT. Flops come from the LVT view alone, as in the
# release synthesis, so that the clock pins stay off SLVT.
set liberty_args {}
foreach vt {LVT RVT} {
    foreach {family date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        set name asap7sc7p5t_${family}_${vt}_SS_nldm_${date}.lib
        exec gzip -dc $lib_dir/$name.gz > $out/$name
        lappend liberty_args -liberty $out/$name
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The read leg instantiates its SLVT gates itself
set leg_lib $out/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib
exec gzip -dc $lib_dir/[file tail $leg_lib].gz > $leg_lib

set handle [open $::env(DONT_USE)]
set dont_use_args {}
foreach cell [read $handle] {
    lappend dont_use_args -dont_use $cell
}
close $handle

set handle [open $out/abc.constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

# =============================================================================
# Synthesis
# =============================================================================

read_liberty -lib $leg_lib
read_verilog -sv eco/station_moves_patch.v
synth -top station_moves_patch -flatten -run :fine
opt -purge
techmap
opt -fast

# Flops are named after their register with the suffix that the
# resynthesised netlist gives them. Other wires that carry a register's
# output (the byte-swapped read word) are made private first, so that they
# lend it no name.
yosys rename -hide {w:* w:\u_* %d}
yosys rename -wire -suffix {$_SDFF_PP0_} {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

abc -D 1000 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $out/station_moves_patch.stat stat {*}$liberty_args -liberty $flop_lib -liberty $leg_lib
write_verilog -noattr -noexpr -nohex -nodec $out/station_moves_patch.v

foreach file [glob $out/asap7sc7p5t_*.lib] {
    file delete $file
}
