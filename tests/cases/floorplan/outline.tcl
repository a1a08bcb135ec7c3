# -----------------------------------------------------------------------------
# outline.tcl  Die and core stretched to 2.2:1
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set stretch [expr {round(0.1 * ([$core xMax] - [$core xMin]))}]
$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $stretch}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $stretch}] [$core yMax]]
