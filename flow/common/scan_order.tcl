# The chains were stitched by place before the tree existed, so neighbours in a chain often hang on
# different leaves and the shift path from one to the next needs hold buffers. Each chain keeps its
# flops and its ports, and is ordered again here by clock leaf: leaves from the latest arrival to the
# earliest, so that a bit never passes to a flop clocked later than the one that launched it, and
# the flops of one leaf in a path by place.
set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

estimate_parasitics -placement

proc scan_order_arrival {inst} {
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "scan_order: no clock arrives at [$inst getName]/CLK"
  }
  return $arrival
}

# a synchronizer's first stage only feeds its second stage, and no chain may end on one
proc scan_order_sync_first {inst} {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match {*DF*} [[[$load getInst] getMaster] getName]]}]
}

# The load that a scan net reaches through buffers: the scan input of the next flop, or the cell
# that ends the chain. Repair may have buffered a long shift wire.
proc scan_order_next {net} {
  set pending [list $net]
  set seen [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return [list flop $inst]
      }
      if {[string match scan_out_* [$inst getName]]} {
        return [list tail $iterm]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $seen} {
          lappend seen $output
          lappend pending $output
        }
      }
    }
  }
  return {}
}

# chains as they stand, traced from each scan input, so that the stage can run again on the same
# placement
set chains {}
set tails {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$port getNet]
  set flops {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan_order: chain $index breaks after [llength $flops] flops"
    }
    set found [scan_order_next $net]
    if {[llength $found] == 0} {
      error "scan_order: chain $index reaches neither a flop nor its end after [llength $flops] flops"
    }
    lassign $found kind item
    if {$kind eq "tail"} {
      dict set tails $index $item
      break
    }
    if {[llength $flops] > [llength [$block getInsts]]} {
      error "scan_order: chain $index does not end"
    }
    lappend flops [list clk $item]
    set net [[$item findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan_order: chain $index holds no flop"
  }
  dict set chains $index $flops
}
if {[dict size $chains] == 0} {
  error "scan_order: no chain starts at a scan_in port"
}

set moved 0
set report [open $chain_file w]
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  set head [[[lindex $flops 0 1] findITerm SI] getNet]
  set tail [dict get $tails $index]

  # leaves and their arrivals
  set leaves {}
  foreach flop $flops {
    lassign $flop clock inst
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [scan_order_arrival $inst]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $leaf $members]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  # inside a leaf, a nearest-neighbour path from the member nearest the previous flop
  set order {}
  set here_x -1
  foreach entry $ranked {
    set left [lindex $entry 2]
    while {[llength $left]} {
      set best 0
      if {$here_x >= 0} {
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [[lindex $left $i] getLocation] x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [$inst getLocation] here_x here_y
    }
  }

  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [scan_order_sync_first [lindex $order $end]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }

  # stitch again
  $tail disconnect
  foreach flop $flops {
    [[lindex $flop 1] findITerm SI] disconnect
  }
  set net $head
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      [$inst findITerm QN] connect $net
    }
    if {$inst ne [lindex $flops $position 1]} {
      incr moved
    }
    puts $report "$index $position [lindex $flops 0 0] [$inst getName]"
    incr position
  }
  $tail connect $net
  puts [format "scan_order: chain %d, %d flops on %d leaves" $index [llength $order] [llength $ranked]]
}
close $report

# shift wires that only the old order used are now loose, with any buffer on them
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] != 0} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers $iterm
      }
    }
    if {$loads != 0 || [llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "QN"} {
      $driver disconnect
      odb::dbNet_destroy $net
      set changed 1
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "scan_order: $removed buffers of the old shift wires removed"
puts "scan_order: $moved flops took a new place in their chain"
estimate_parasitics -placement
