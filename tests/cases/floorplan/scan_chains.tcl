# -----------------------------------------------------------------------------
# scan_chains.tcl  One flop of a core chain moved onto ref_clk
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set reference [[find_port ref_clk] getNet]
set handle [open $::env(CHAINS)]
gets $handle
set name [gets $handle]
close $handle
[[$block findInst $name] findITerm CLK] connect $reference
