# The tree builder balances the register clock gates against the ungated registers from its own
# estimate of the trees below the gates, which is short of what timing sees: it delays the whole
# ungated tree behind a chain of buffers at the root, and the gated registers still arrive between
# 25 ps early and level. Here the chain is cut back to the length that leaves the least skew, and
# each gate whose registers are early gets delay buffers ahead of its clock pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set tolerance 6
set delay_cell BUFx2_ASAP7_75t_L

proc balance_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "gate_balance: no clock arrives at $pin"
  }
  return $arrival
}

# register gates and their registers
proc balance_groups {block} {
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
    set arrival [balance_arrival [get_full_name $pin]]
    if {$gate eq ""} {
      lappend ungated $arrival
    } else {
      dict lappend groups $gate $arrival
    }
  }
  return [list $groups $ungated]
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# skew that delaying the early gates in whole steps would leave against a target
proc balance_outcome {groups ungated target step tolerance} {
  set low [tcl::mathfunc::min {*}$ungated]
  set high [tcl::mathfunc::max {*}$ungated]
  set stages 0
  dict for {gate arrivals} $groups {
    set count [expr {max(0, int(round(($target - [balance_mean $arrivals]) / $step)))}]
    if {$target - [balance_mean $arrivals] <= $tolerance} {
      set count 0
    }
    incr stages $count
    set low [expr {min($low, [tcl::mathfunc::min {*}$arrivals] + $count * $step)}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$arrivals] + $count * $step)}]
  }
  return [list [expr {$high - $low}] $stages]
}

# the root chain: delay buffers in series from the clock port to the register tree
set root [[$block findBTerm clk] getNet]
set chain {}
set net $root
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
puts "gate_balance: [llength $chain] delay buffers in series at the clock root"
set step 22.0
if {[llength $chain] == 0} {
  error "gate_balance: the tree builder put no delay buffers at the clock root"
}

# each cut of the chain, from none to all of it
set best ""
set loads {}
foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
for {set cut 0} {$cut <= [llength $chain]} {incr cut} {
  if {$cut == 0} {
    set source [[[lindex $chain end] findITerm Y] getNet]
  } elseif {$cut == [llength $chain]} {
    set source $root
  } else {
    set source [[[lindex $chain end-$cut] findITerm Y] getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  estimate_parasitics -placement
  lassign [balance_groups $block] groups ungated
  set target [balance_mean $ungated]
  lassign [balance_outcome $groups $ungated $target $step $tolerance] skew stages
  puts [format "gate_balance: %d of the chain cut, ungated mean %.1f ps, %d gate stages for %.1f ps of skew" \
    $cut $target $stages $skew]
  if {$best eq "" || $skew < [lindex $best 1] - 2.0} {
    set best [list $cut $skew $source]
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect [lindex $best 2]
}
set cut [lindex $best 0]
foreach inst [lrange $chain end-[expr {$cut - 1}] end] {
  if {$cut == 0} break
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "gate_balance: $cut of [llength $chain] root delay buffers taken out"
estimate_parasitics -placement

# delay buffers ahead of the early gates, measured again after each round
set added 0
for {set round 0} {$round < 3} {incr round} {
  lassign [balance_groups $block] groups ungated
  set target [balance_mean $ungated]
  set changed 0
  dict for {gate arrivals} $groups {
    set early [expr {$target - [balance_mean $arrivals]}]
    if {$early <= $tolerance} continue
    set stages [expr {max(1, int(round($early / $step)))}]
    if {$round > 0 && $early < $step / 2} continue
    lassign [$gate getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "gate_delay_${added}"
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name $name -net_name ${name}_clk
      incr added
    }
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}
foreach net [$block getNets] {
  if {[string match gate_delay_* [$net getName]]} { $net setSigType CLOCK }
}

# result
lassign [balance_groups $block] groups ungated
set all $ungated
dict for {gate arrivals} $groups {
  lappend all {*}$arrivals
}
puts [format "gate_balance: %d delay buffers, ungated mean %.1f ps, registers %.1f to %.1f ps (%.1f ps)" \
  $added [balance_mean $ungated] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
detailed_placement
estimate_parasitics -placement
