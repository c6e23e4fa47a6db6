source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_netlist.odb 5_1_eco_netlist.sdc

set block [ord::get_db_block]
set core [$block getCoreArea]

proc eco_reroute {net} {
  if {[odb::dbBoolProperty_find $net eco_reroute] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_reroute 1
  }
}

proc eco_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port that a clock net comes from, through the tree's buffers and inverters
proc eco_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set input [[$source getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set new_cells {}
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend kept $inst [$inst getPlacementStatus] [$inst getLocation]
  } else {
    lappend new_cells $inst
  }
}

# centroids
# Each new cell goes to the mean of its nets' centroids, taken over the pins that are placed or
# already have a spot. Cells that only meet other new cells find theirs in later passes.
set spot [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      set net_x 0.0
      set net_y 0.0
      set net_count 0
      foreach pin $pins {
        set other [$pin getInst]
        if {$other eq $inst} continue
        if {[$other isPlaced]} {
          lassign [eco_pin_xy $pin] x y
        } elseif {[dict exists $spot [$other getName]]} {
          lassign [dict get $spot [$other getName]] x y
        } else {
          continue
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr net_count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr net_count
      }
      if {$net_count == 0} continue
      set sum_x [expr {$sum_x + $net_x / $net_count}]
      set sum_y [expr {$sum_y + $net_y / $net_count}]
      incr count
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {[dict exists $spot [$inst getName]]} {
      dict set next [$inst getName] [dict get $spot [$inst getName]]
    }
  }
  set spot $next
}

foreach inst $new_cells {
  if {[dict exists $spot [$inst getName]]} {
    lassign [dict get $spot [$inst getName]] x y
  } else {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set spot [$inst getName] [list $x $y]
}

# clocks
# A new flop joins the leaf net of the nearest flop that the same clock port drives.
set leaf_roots [dict create]
set flops {}
foreach {inst status location} $kept {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaf_roots [$net getName]]} {
    dict set leaf_roots [$net getName] [eco_clock_root $net]
  }
  lappend flops [list {*}$location $net [dict get $leaf_roots [$net getName]]]
}
set clocked 0
foreach inst $new_cells {
  set property [odb::dbStringProperty_find $inst eco_clock]
  if {$property eq "NULL"} continue
  set port [$property getValue]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop flop_x flop_y net root
    if {$root ne $port} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco place: no flop on a leaf of $port for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  eco_reroute $best
  odb::dbProperty_destroy $property
  incr clocked
}

# legalize the new cells alone
# A site of room on each side of a new cell keeps its pins and its neighbours' within reach of the
# router. set_placement_padding takes names, which the flops' escaped brackets break, so the
# placer's own command takes the instances.
foreach inst $new_cells {
  dpl::set_padding_inst $inst 1 1
}
foreach {inst status location} $kept {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status location} $kept {
  $inst setPlacementStatus $status
}
check_placement -verbose

set moved 0
foreach {inst status location} $kept {
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set total 0
set farthest 0
foreach inst $new_cells {
  lassign [dict get $spot [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco place: %d new cells placed, %d flops clocked, %d unchanged cells moved,\
  legalization moved new cells %.2f um on average and %.2f um at most" \
  [llength $new_cells] $clocked $moved \
  [expr {[llength $new_cells] ? double($total) / [llength $new_cells] / $dbu : 0}] \
  [expr {double($farthest) / $dbu}]]

global_connect
write_db $::env(RESULTS_DIR)/5_2_eco_place.odb
file copy -force $::env(RESULTS_DIR)/5_1_eco_netlist.sdc $::env(RESULTS_DIR)/5_2_eco_place.sdc
