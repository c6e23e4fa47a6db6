# After the tree: the tree builder balances the register clock gates' own clock pins and knows
# nothing of the leaf buffers below them (gate_leaves.tcl), so the registers behind a gate arrive
# early by an amount that depends on the gate. Each gate whose registers arrive early against the
# ungated registers' mean gets delay buffers in series behind it, one a round, measured again after
# each round; behind the gate they switch only while it is open. A gate whose registers arrive late
# cannot be made earlier here: hanging such gates higher up the tree loaded its upper nets and made
# every gate on them later. Where GATE_ROOT_DELAY lists cells, the ungated registers are made later
# instead, by one cell at the register tree's root.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set delay_block [ord::get_db_block]
set delay_microns [$delay_block getDbUnitsPerMicron]
set delay_tolerance 4.0
# Delay cells from the slowest stage to the fastest: a stage that overshoots is taken out and
# tried again with the next cell, so that the last stage is the one that fits.
set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
if {[info exists ::env(GATE_DELAY_CELLS)] && $::env(GATE_DELAY_CELLS) ne ""} {
  set delay_cells $::env(GATE_DELAY_CELLS)
}
foreach cell $delay_cells {
  if {[llength [get_lib_cells -quiet */$cell]] == 0} {
    error "gate_delay: no Liberty cell $cell"
  }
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

# The skew that the stages below would leave: every early gate's registers moved to the target,
# the late ones left where they are.
proc delay_predict {groups ungated tolerance} {
  set target [delay_mean $ungated]
  set low [tcl::mathfunc::min {*}$ungated]
  set high [tcl::mathfunc::max {*}$ungated]
  dict for {gate arrivals} $groups {
    set shift [expr {$target - [delay_mean $arrivals]}]
    if {$shift <= $tolerance} {
      set shift 0.0
    }
    set low [expr {min($low, [tcl::mathfunc::min {*}$arrivals] + $shift)}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$arrivals] + $shift)}]
  }
  return [expr {$high - $low}]
}

# Gates that arrive late cannot be made earlier, so the ungated registers can be made later
# instead: the register tree's root (net clk_regs) takes the one cell, of those listed, that leaves
# the least skew after the stages, or none where none helps by 2 ps.
if {[info exists ::env(GATE_ROOT_DELAY)] && $::env(GATE_ROOT_DELAY) ne ""} {
  set root [$delay_block findNet clk_regs]
  if {$root eq "NULL" || [$root getFirstOutput] eq "NULL"} {
    error "gate_delay: the tree builder made no register tree (net clk_regs)"
  }
  set root_buffer [[$root getFirstOutput] getInst]
  set root_pin "[$root_buffer getName]/A"
  lassign [$root_buffer getLocation] x y
  set location [list [expr {double($x) / $delay_microns}] [expr {double($y) / $delay_microns}]]
  set best_skew [delay_predict $groups $ungated $delay_tolerance]
  set best ""
  puts [format "gate_delay: %.1f ps of skew foreseen without a root delay" $best_skew]
  foreach cell $::env(GATE_ROOT_DELAY) {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] -location $location \
      -buffer_name gate_delay_root -net_name gate_delay_root_clk
    estimate_parasitics -placement
    lassign [delay_groups] trial_groups trial_ungated
    set skew [delay_predict $trial_groups $trial_ungated $delay_tolerance]
    puts [format "gate_delay: %s at the register tree's root, ungated mean %.1f ps, %.1f ps of skew foreseen" \
      $cell [delay_mean $trial_ungated] $skew]
    if {$skew < $best_skew - 2.0} {
      set best_skew $skew
      set best $cell
    }
    set inst [[[[$root_buffer findITerm A] getNet] getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    [$root_buffer findITerm A] disconnect
    [$root_buffer findITerm A] connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
  if {$best ne ""} {
    insert_buffer -buffer_cell $best -load_pins [get_pins $root_pin] -location $location \
      -buffer_name gate_delay_root -net_name gate_delay_root_clk
    [[$root_buffer findITerm A] getNet] setSigType CLOCK
    puts "gate_delay: $best taken at the register tree's root"
  } else {
    puts "gate_delay: no root delay taken"
  }
  estimate_parasitics -placement
  lassign [delay_groups] groups ungated
}

# The stages stand behind the gate, between its output and its leaf or middle buffers, so that
# they switch only while the gate is open. Each new stage is put next to the gate.
proc delay_insert {gate cell name microns} {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0} {
    error "gate_delay: [$gate getName] drives nothing"
  }
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name $name -net_name ${name}clk
  set stages {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend stages [$iterm getInst]
    }
  }
  if {[llength $stages] != 1 || ![string match gate_delay_* [[lindex $stages 0] getName]]} {
    error "gate_delay: no stage was put behind [$gate getName]"
  }
  [[[lindex $stages 0] findITerm Y] getNet] setSigType CLOCK
}

# the stage next to a gate taken out again
proc delay_undo {block gate} {
  set output [[$gate findITerm GCLK] getNet]
  set stage ""
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set stage [$iterm getInst]
    }
  }
  if {$stage eq "" || ![string match gate_delay_* [$stage getName]]} {
    error "gate_delay: [$gate getName] has no delay stage to take out"
  }
  set net [[$stage findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

# One stage a round behind every gate that is still early by more than the tolerance. A stage
# that leaves its gate later than it was early is taken out again, and the gate tries the next,
# faster cell in the following round; a gate is left alone once no cell is left.
set added 0
set choice {}
for {set round 0} {$round < 10} {incr round} {
  set target [delay_mean $ungated]
  set inserted {}
  dict for {gate arrivals} $groups {
    set index [expr {[dict exists $choice $gate] ? [dict get $choice $gate] : 0}]
    if {$index >= [llength $delay_cells]} continue
    set early [expr {$target - [delay_mean $arrivals]}]
    if {$early <= $delay_tolerance} continue
    delay_insert $gate [lindex $delay_cells $index] "gate_delay_${added}_" $delay_microns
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
      dict incr choice $gate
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
puts "gate_delay: $stages delay buffers behind register clock gates"
detailed_placement
estimate_parasitics -placement
