# usage: INPUT=PLACED.odb OUTPUT=FILE.odb WIDTH=UM HEIGHT=UM openroad -no_init -no_splash -exit shrink_outline.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# same core margins on the smaller outline, cells and macros left where they are
set width [expr {round($::env(WIDTH) * $dbu)}]
set height [expr {round($::env(HEIGHT) * $dbu)}]
set right [expr {[$die xMax] - [$core xMax]}]
set top [expr {[$die yMax] - [$core yMax]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$die xMin] + $width - $right}] [expr {[$die yMin] + $height - $top}]]
puts [format "shrink_outline: %s from %.2f x %.2f um to %.2f x %.2f um" [$block getName] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $::env(WIDTH) $::env(HEIGHT)]

write_db $::env(OUTPUT)
