# usage: INPUT=FILE.odb [PAD_UM=16] openroad -no_init -no_splash -exit scripts/bump_sources.tcl
# Prints the [power] sources of the top's sign-off configuration. A supply bump sits at each crossing
# of an M9 strap with an M8 strap of the same net, and its pad feeds the M9 strap at three points
# across the pad's width.

proc fail {message} {
  puts "bump_sources: FAIL: $message"
  exit 1
}

if {![info exists ::env(INPUT)]} {
  fail "INPUT is not set"
}
set pad 16.0
if {[info exists ::env(PAD_UM)]} {
  set pad $::env(PAD_UM)
}
read_db $::env(INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(INPUT) holds no block"
}
set microns [$block getDbUnitsPerMicron]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  set columns {}
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9" && [$box getDY] > [$box getDX]} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        set low [$box yMin]
        set high [$box yMax]
      } elseif {$layer eq "M8" && [$box getDX] > [$box getDY]} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  set rows [lsort -integer -unique $rows]
  if {![llength $columns] || ![llength $rows]} {
    fail "$name has no M9 or no M8 straps"
  }
  set points {}
  foreach x $columns {
    foreach y $rows {
      foreach offset [list [expr {-$pad * 0.375}] 0.0 [expr {$pad * 0.375}]] {
        set point_y [expr {$y + round($offset * $microns)}]
        if {$point_y < $low || $point_y > $high} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $microns}] \
          [expr {double($point_y) / $microns}]]
      }
    }
  }
  puts "sources.$name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
  puts stderr "bump_sources: $name [llength $columns] x [llength $rows] bumps, [llength $points] points"
}
