set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The placer pulls each input's port buffer towards its loads, which left the STATUS buffers at the
# spine, 136 um below their north-edge pins, and the outside driver then saw the whole wire (343 ps of
# slew at SS). Each buffer goes back beside its pin, and repair then buffers the wire behind it.
set moved 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isBlock]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$buffer getLocation] x y
  set distance [expr {double(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "port_buffers: no input port buffer found"
}
puts [format "Port buffers: %d input buffers moved to their pins, the farthest from %.1f um" $moved $farthest]
