# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database, in a session of their own
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so a
# stage that edits a routed database reads parasitics written by this
# session, not by its own. ODB names the database and SPEF_PREFIX the
# files, one for each timing corner (the platform's rules have one corner).

source flow/corners.tcl
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $::env(SPEF_PREFIX).$corner.spef
}
