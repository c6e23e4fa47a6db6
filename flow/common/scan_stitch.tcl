set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAIN_COUNT)

proc scan_clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_only_feeds_a_register {inst} {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match {*DF*} [[[$load getInst] getMaster] getName]]}]
}

proc scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dead $input
  }
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops with their clock, place and whether a chain may end on them
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
    lappend flops [list $clock $x $y $inst [scan_only_feeds_a_register $inst]]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}

# Chains take equal shares of the flops sorted by clock and then from west to east. Each chain runs
# south through the west half of its slab and back north through the east half, so that it starts
# and ends near the scan pins on the spine edge.
set flops [lsort -index 0 [lsort -integer -index 1 $flops]]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set slab [lrange $flops $first $last]
  set order {}
  foreach clock [lsort -unique [lmap flop $slab { lindex $flop 0 }]] {
    set members [lsearch -all -inline -exact -index 0 $slab $clock]
    set half [expr {[llength $members] / 2}]
    set west_half [lrange $members 0 [expr {$half - 1}]]
    set east_half [lrange $members $half end]
    lappend order {*}[lsort -integer -decreasing -index 2 $west_half] {*}[lsort -integer -index 2 $east_half]
  }

  # A synchronizer's first stage only feeds its second stage. No chain may end on one.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [lindex $order $end 4]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }
  lappend chains $order
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
set inverted 0
for {set index 0} {$index < $chain_count} {incr index} {
  set order [lindex $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$index\] or scan_out\[$index\] is not a port"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set previous ""
  set position 0
  foreach flop $order {
    lassign $flop clock x y inst
    if {$previous ne "" && [lindex $previous 0] ne $clock} {
      # The lockup latch is open while the launching clock is low, so the next clock captures the
      # bit that the previous clock launched while the two edges stay within about half a shift
      # period of each other.
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_${index}_$position"]
      [$latch findITerm CLK] connect [[[lindex $previous 3] findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [scan_new_net $block "scan_lockup_${index}_${position}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[[lindex $previous 3] getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst QN]
    puts $report "$index $position $clock [$inst getName]"
    set previous $flop
    incr position
  }

  # SDFH has only an inverting output, so an odd chain gets an inverter to end the chain true.
  if {[llength $order] % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "scan_out_inverter_$index"]
    [$inverter findITerm A] connect $net
    set net [scan_new_net $block "scan_out_inverter_${index}_y"]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[[lindex $previous 3] getLocation]
    $inverter setPlacementStatus PLACED
    incr inverted
  }

  # scan_out was tied low in the RTL, so its tie cell and port buffer go when the chain takes it over,
  # and the chain ends on a port buffer of its own
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set net [scan_new_net $block "scan_out_buffer_${index}_y"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $previous 3] getLocation]
  $buffer setPlacementStatus PLACED
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL"} {
    scan_remove_dead $tied
  }
}
close $report

set lengths [lsort -integer [lmap order $chains { llength $order }]]
puts "Scan stitch: $total flops in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end],\
  $lockups lockup latches, $inverted chains ended by an inverter"
