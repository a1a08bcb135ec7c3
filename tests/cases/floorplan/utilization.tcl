# -----------------------------------------------------------------------------
# utilization.tcl  Core grown by 5% each way, as if sized for 47%
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set grow_x [expr {round(0.05 * ([$core xMax] - [$core xMin]))}]
set grow_y [expr {round(0.05 * ([$core yMax] - [$core yMin]))}]
$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow_x}] [expr {[$die yMax] + $grow_y}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow_x}] [expr {[$core yMax] + $grow_y}]]
