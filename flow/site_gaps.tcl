# -----------------------------------------------------------------------------
# site_gaps.tcl  No one-site gaps from the legalizer
# -----------------------------------------------------------------------------

# The legalizer leaves one-site gaps whenever the library holds a one-site
# core cell, and the only ones are the FILLERxp5 cells, barred with every
# fractional drive. They are marked as cover cells, which nothing places,
# so that detailed_placement and check_placement treat such a gap as a
# violation. The database keeps the mark for the later stages.
foreach vt {L R SL} {
    [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt] setType COVER
}
