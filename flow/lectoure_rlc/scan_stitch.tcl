set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAIN_COUNT)

proc clock_source {net} {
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

proc only_feeds_a_register {inst} {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match {*DF*} [[[$load getInst] getMaster] getName]]}]
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# a net that now drives nothing goes, with its drivers and whatever fed only them
proc remove_dead {net} {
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
    remove_dead $input
  }
}

proc lockup {block master previous_clock net name} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $previous_clock
  [$latch findITerm D] connect $net
  set output [new_net $block ${name}_q]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# partitions by bearer, their scan pins taken off whatever the netlist gave them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rlc_window" && [regexp {^u_bearer([0-7])$} [$inst getName] -> bearer]} {
    dict set partitions $bearer $inst
  }
}
if {[dict size $partitions] != 8} {
  error "expected 8 partitions, found [dict size $partitions]"
}
set old_nets {}
dict for {bearer inst} $partitions {
  for {set index 0} {$index < $chain_count} {incr index} {
    foreach pin [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
  }
}

# The top's own flops are shared out in bands across the spine's height, one band a chain. Each band
# is cut at the middle of the die into an east and a west segment. Flops on another clock than clk
# follow the first flop of the first chain's west segment, so that the lockup latch ahead of them
# is fed by a top register and not by a partition's late output.
set core_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  set flop [list $clock $x $y $inst [only_feeds_a_register $inst]]
  if {$clock eq "clk"} {
    lappend core_flops $flop
  } else {
    lappend other_flops $flop
  }
}
if {[llength $core_flops] < 2 * $chain_count} {
  error "only [llength $core_flops] scan flops on clk for $chain_count chains"
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lsort -integer -decreasing -index 1 [lrange $core_flops $first $last]]
  set west {}
  set east {}
  foreach flop $band {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }

  # the west half runs out along the band's upper flops and back along its lower ones, so that
  # the chain ends near the scan ports at the middle
  set west [lsort -integer -index 2 $west]
  set lower_count [expr {[llength $west] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $west 0 [expr {$lower_count - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $west $lower_count end]]
  set west [concat $upper $lower]
  if {$chain == 0} {
    set head {}
    foreach clock [lsort -unique [lmap flop $other_flops { lindex $flop 0 }]] {
      set clocked [lsearch -all -inline -exact -index 0 $other_flops $clock]
      lappend head {*}[lsort -integer -decreasing -index 1 $clocked]
    }
    set west [linsert $west 1 {*}$head]
  }

  # A synchronizer's first stage feeds only its second stage, so no segment ends on one.
  set pair {}
  foreach segment [list $east $west] {
    set end [expr {[llength $segment] - 1}]
    while {$end > 0 && [lindex $segment $end 4]} {
      incr end -1
    }
    if {$end < [llength $segment] - 1} {
      set segment [concat [lreplace $segment $end $end] [list [lindex $segment $end]]]
    }
    lappend pair $segment
  }
  lappend segments $pair
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
set inverted 0

proc stitch_partitions {bearers index} {
  upvar block block net net position position report report partitions partitions
  foreach bearer $bearers {
    set inst [dict get $partitions $bearer]

    # The partition's view sets no slew limit on its pins, so a long wire into one would never be
    # repaired. A buffer beside the pin ends the wire on a cell that repair sees.
    set pin [$inst findITerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] \
      "scan_receive_${index}_bearer$bearer"]
    [$buffer findITerm A] connect $net
    set net [new_net $block "scan_receive_${index}_bearer${bearer}_y"]
    [$buffer findITerm Y] connect $net
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $pin connect $net
    set net [new_net $block "scan_${index}_bearer$bearer"]
    [$inst findITerm "scan_out\[$index\]"] connect $net
    puts $report "$index $position clk [$inst getName]"
    incr position
  }
}

proc stitch_segment {segment index} {
  upvar block block net net position position report report lockups lockups inverted inverted
  upvar latch_master latch_master inverter_master inverter_master clock clock clock_net clock_net
  foreach flop $segment {
    lassign $flop flop_clock x y inst
    if {$flop_clock ne $clock} {
      # The lockup latch is open while the launching clock is low, so the capturing clock takes the
      # right bit while the two edges stay within about half a shift period of each other.
      lassign [lockup $block $latch_master $clock_net $net "scan_lockup_${index}_$lockups"] latch net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "[$inst getName]_QN"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$index $position $flop_clock [$inst getName]"
    set clock $flop_clock
    set clock_net [[$inst findITerm CLK] getNet]
    incr position
  }
  if {![llength $segment]} {
    return
  }

  # SDFH has only an inverting output, so an odd segment gets an inverter to leave the bit true
  set last [lindex $segment end 3]
  if {[llength $segment] % 2} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_inverter_${index}_$position"]
    [$inverter findITerm A] connect $net
    set net [new_net $block "scan_inverter_${index}_${position}_y"]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[$last getLocation]
    $inverter setPlacementStatus PLACED
    incr inverted
  }
  if {$clock ne "clk"} {
    lassign [lockup $block $latch_master $clock_net $net "scan_lockup_${index}_$lockups"] latch net
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    set clock clk
    incr lockups
  }
}

# Chain i runs from scan_in[i] through chain i of bearers 0 to 7, as the netlist joins them, then
# through its east and west segments to scan_out[i].
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$index\] or scan_out\[$index\] is not a port"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }

  # the chain starts on a port buffer of its own, by the port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  set net [new_net $block "scan_in_buffer_${index}_y"]
  [$buffer findITerm Y] connect $net
  set port_box [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  set position 0
  set clock clk
  set clock_net [[$block findBTerm clk] getNet]
  lassign [lindex $segments $index] east west

  stitch_partitions {0 1 2 3 4 5 6 7} $index
  stitch_segment $east $index
  stitch_segment $west $index

  # the chain ends on a port buffer of its own, by the port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set net [new_net $block "scan_out_buffer_${index}_y"]
  [$buffer findITerm Y] connect $net
  set port_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL"} {
    lappend old_nets [$tied getName]
  }
}
close $report

# ties and port buffers of the netlist's own scan connections
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}

set lengths [lsort -integer [lmap pair $segments { llength [concat {*}$pair] }]]
puts "Scan stitch: $total flops on clk and [llength $other_flops] on other clocks in $chain_count chains\
  of [lindex $lengths 0] to [lindex $lengths end] top flops, $lockups lockup latches,\
  $inverted segments ended by an inverter"
