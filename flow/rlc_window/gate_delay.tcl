# After the tree: the tree builder balances the register clock gates' own clock pins and knows
# nothing of the leaf buffers below them (gate_leaves.tcl), so the registers behind a gate arrive
# early by an amount that depends on the gate. Each gate whose registers arrive early against the
# ungated registers' mean gets delay buffers in series ahead of its clock pin, one a round, measured
# again after each round. A gate whose registers arrive late is only reported: hanging such gates
# higher up the tree loaded its upper nets and made every gate on them later.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_block [ord::get_db_block]
set delay_microns [$delay_block getDbUnitsPerMicron]
set delay_tolerance 4.0
set delay_cell BUFx2_ASAP7_75t_R
if {[info exists ::env(GATE_DELAY_CELL)] && $::env(GATE_DELAY_CELL) ne ""} {
  set delay_cell $::env(GATE_DELAY_CELL)
}
if {[llength [get_lib_cells -quiet */$delay_cell]] == 0} {
  error "gate_delay: no Liberty cell $delay_cell"
}

proc delay_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "gate_delay: no clock arrives at $pin"
  }
  return $arrival
}

proc delay_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins by the gate that they sit behind, through buffers and inverters
proc delay_groups {} {
  set groups {}
  set ungated {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $inst
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]} break
      set net [[$inst findITerm A] getNet]
    }
    set arrival [delay_arrival [get_full_name $pin]]
    if {$gate eq ""} {
      lappend ungated $arrival
    } else {
      dict lappend groups $gate $arrival
    }
  }
  if {[llength $ungated] == 0 || [dict size $groups] == 0} {
    error "gate_delay: [llength $ungated] ungated registers and [dict size $groups] register gates"
  }
  return [list $groups $ungated]
}

proc delay_report {label groups ungated} {
  set all $ungated
  dict for {gate arrivals} $groups {
    lappend all {*}$arrivals
  }
  puts [format "gate_delay: %s, ungated mean %.1f ps (%.1f to %.1f), all registers %.1f to %.1f ps" $label \
    [delay_mean $ungated] [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

lassign [delay_groups] groups ungated
delay_report "before" $groups $ungated

# A stage drives the gate's clock pin, so a gate with a heavier pin gets the stronger cell.
proc delay_cell_for {gate light heavy} {
  set pins [get_lib_pins -quiet */[[$gate getMaster] getName]/CLK]
  if {[llength $pins] == 0} {
    error "gate_delay: no Liberty clock pin for [$gate getName]"
  }
  if {[get_property [lindex $pins 0] capacitance] > 3.0} {
    return $heavy
  }
  return $light
}

# the last stage ahead of a gate taken out again
proc delay_undo {block gate} {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {![string match gate_delay_* [$buffer getName]]} {
    error "gate_delay: [$gate getName] has no delay stage to take out"
  }
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# One stage a round ahead of every gate that is still early by more than the tolerance. A stage
# that leaves its gate later than it was early is taken out again, and the gate is left alone.
set heavy_cell BUFx4f_ASAP7_75t_R
set added 0
set done {}
for {set round 0} {$round < 6} {incr round} {
  set target [delay_mean $ungated]
  set inserted {}
  dict for {gate arrivals} $groups {
    if {[dict exists $done $gate]} continue
    set early [expr {$target - [delay_mean $arrivals]}]
    if {$early <= $delay_tolerance} continue
    lassign [$gate getLocation] x y
    set name "gate_delay_${added}_"
    insert_buffer -buffer_cell [delay_cell_for $gate $delay_cell $heavy_cell] \
      -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double($x) / $delay_microns}] [expr {double($y) / $delay_microns}]] \
      -buffer_name $name -net_name ${name}clk
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr added
    dict set inserted $gate $early
  }
  if {[dict size $inserted] == 0} break
  estimate_parasitics -placement
  lassign [delay_groups] groups ungated
  set undone 0
  dict for {gate early} $inserted {
    set late [expr {[delay_mean [dict get $groups $gate]] - [delay_mean $ungated]}]
    if {$late > $early} {
      delay_undo $delay_block $gate
      dict set done $gate 1
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
    lassign [delay_groups] groups ungated
  }
  delay_report [format "round %d, %d stages added, %d taken out again" $round [dict size $inserted] $undone] \
    $groups $ungated
}

set target [delay_mean $ungated]
dict for {gate arrivals} $groups {
  set late [expr {[delay_mean $arrivals] - $target}]
  if {$late > $delay_tolerance} {
    puts [format "gate_delay: %s late by %.1f ps" [$gate getName] $late]
  }
}
foreach net [$delay_block getNets] {
  if {[string match gate_delay_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
set stages 0
foreach inst [$delay_block getInsts] {
  if {[string match gate_delay_* [$inst getName]]} {
    incr stages
  }
}
puts "gate_delay: $stages delay buffers ahead of register clock gates"
detailed_placement
estimate_parasitics -placement
