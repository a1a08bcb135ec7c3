# -----------------------------------------------------------------------------
# fillers.tcl  Filler and decap cells
# -----------------------------------------------------------------------------

# Every filler and decap is an even number of sites wide, so gaps of an odd
# width take the three-site tap with filler. The legalizer fills each gap
# with cells of the implant of its neighbours, so every cell comes in all
# three flavours: with L cells alone, fill stopped on a two-site gap beside
# an R cell (DPL-0002). FILLERxp5, the one-site filler, is barred.
set filler_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER TAPCELL_WITH_FILLER} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
