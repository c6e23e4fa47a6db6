# usage: INPUT=FILE.odb [PAD_UM=16] openroad -no_init -no_splash -exit scripts/bump_sources.tcl
# Prints the [power] sources of the top's sign-off configuration. A supply bump's pad covers a group
# of M9 straps and a group of M8 straps of its net, and feeds the M9 straps at each crossing of the
# two groups. Straps of one group lie within the pad's width.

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
# straps closer than half a pad belong to one bump, whose group must fit under the pad
proc strap_groups {centres pad} {
  set groups {}
  set group {}
  foreach centre $centres {
    if {[llength $group] && $centre - [lindex $group end] > $pad / 2} {
      lappend groups $group
      set group {}
    }
    lappend group $centre
  }
  lappend groups $group
  foreach group $groups {
    if {[lindex $group end] - [lindex $group 0] > $pad} {
      return ""
    }
  }
  return $groups
}

read_db $::env(INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(INPUT) holds no block"
}
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half_pad [expr {round($pad * $microns / 2.0)}]
proc um {value} {
  upvar microns microns
  format %.3f [expr {double($value) / $microns}]
}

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
  set column_groups [strap_groups $columns [expr {round($pad * $microns)}]]
  set row_groups [strap_groups $rows [expr {round($pad * $microns)}]]
  if {$column_groups eq "" || $row_groups eq ""} {
    fail "$name has straps that no pad of $pad um covers"
  }

  # every pad inside the die, over as many straps as any other
  set sizes [lmap group [concat $column_groups $row_groups] { llength $group }]
  if {[tcl::mathfunc::min {*}$sizes] != [tcl::mathfunc::max {*}$sizes]} {
    fail "$name has bumps over [tcl::mathfunc::min {*}$sizes] straps and others over [tcl::mathfunc::max {*}$sizes]"
  }
  set xs [lmap group $column_groups { expr {([lindex $group 0] + [lindex $group end]) / 2} }]
  set ys [lmap group $row_groups { expr {([lindex $group 0] + [lindex $group end]) / 2} }]
  set margins [dict create \
    west [expr {[lindex $xs 0] - $half_pad - [$die xMin]}] east [expr {[$die xMax] - [lindex $xs end] - $half_pad}] \
    south [expr {[lindex $ys 0] - $half_pad - [$die yMin]}] north [expr {[$die yMax] - [lindex $ys end] - $half_pad}]]
  dict for {edge margin} $margins {
    if {$margin < 0} {
      fail "a $pad um pad of $name reaches [um [expr {-$margin}]] um past the $edge edge"
    }
  }
  set points {}
  foreach x $columns {
    foreach y $rows {
      if {$y < $low || $y > $high} continue
      lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    }
  }
  puts "sources.$name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
  puts stderr "bump_sources: $name [llength $column_groups] x [llength $row_groups] bumps, [llength $points] points"
  puts stderr "bump_sources: $name columns x = [um [lindex $xs 0]] to [um [lindex $xs end]], rows y = [um [lindex $ys 0]] to [um [lindex $ys end]] um"
  puts stderr "bump_sources: $name pads from the edges (um):[join [lmap {edge margin} $margins { string cat " $edge " [um $margin] }] ,]"
}
