# usage: INPUT=FILE.odb [LIMIT=4177] openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

proc fail {message} {
  puts "hold_buffers: FAIL: $message"
  exit 1
}

if {![info exists ::env(INPUT)] || $::env(INPUT) eq ""} {
  fail "INPUT is not set"
}
set input $::env(INPUT)
if {![file readable $input]} {
  fail "cannot read $input"
}
set limit 4177
if {[info exists ::env(LIMIT)] && $::env(LIMIT) ne ""} {
  set limit $::env(LIMIT)
}
if {![string is integer -strict $limit]} {
  fail "LIMIT $limit is not a count"
}

read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no block"
}

# hold repair names its buffers hold<N>, in the tree stage and in the repair after routing
set count 0
set area 0.0
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  incr count
  dict incr cells [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set microns [$block getDbUnitsPerMicron]
set area [expr {$area / $microns / $microns}]

puts "hold_buffers: [$block getName], [llength [$block getInsts]] instances"
dict for {cell number} $cells {
  puts "hold_buffers: $number $cell"
}
puts [format "FIGURE hold_buffers %s %d" [$block getName] $count]
puts [format "FIGURE hold_buffer_area_um2 %s %.1f" [$block getName] $area]
if {$count > $limit} {
  fail "$count hold buffers, over the goal of $limit"
}
puts "hold_buffers: PASS"
