# The macro clock gates come off the clock before the tree (cts_pre.tcl). Each is hung here on the
# register tree, at the net whose arrival plus the gate's own delay is nearest the registers' mean
# at the slow corner, and delay buffers make up what is left. Register clock gates stay where the
# tree builder put them, and the buffers below them are no taps, since a macro hung there would be
# clocked only while that gate is enabled.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set tolerance 10
set delay_cell BUFx2_ASAP7_75t_L

proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "macro_clocks: no clock arrives at $pin"
  }
  return $arrival
}

# gates and their macros
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne "NULL"} continue
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$macro_pin eq ""} {
    error "macro_clocks: [$inst getName] has no clock and drives no macro"
  }
  lappend gates [list $inst $macro_pin]
}
if {[llength $gates] == 0} {
  error "macro_clocks: no macro clock gate is waiting for a clock"
}

# clock buffers below the register clock gates
set below_gates {}
set nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  lappend nets [[$inst findITerm GCLK] getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] && ![string match INV* $name]} continue
    dict set below_gates $inst 1
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend nets $output }
  }
}

# register mean, and that of the registers behind register gates
set sum 0.0
set count 0
set gated_sum 0.0
set gated_count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
  set arrival [late_arrival [get_full_name $pin]]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && ([dict exists $below_gates [$driver getInst]] ||
                            [string match ICG* [[[$driver getInst] getMaster] getName]])} {
    set gated_sum [expr {$gated_sum + $arrival}]
    incr gated_count
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
set target [expr {$sum / $count}]
puts [format "macro_clocks: mean register arrival %.1f ps over %d registers" $target $count]
if {$gated_count} {
  puts [format "macro_clocks: %d registers behind register gates, mean %.1f ps" $gated_count \
    [expr {$gated_sum / $gated_count}]]
}

# tree buffers
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[dict exists $below_gates $inst]} continue
  # a delay stage ahead of one register gate (gate_delay.tcl) is no tap: a macro gate there would
  # load it and make that gate's registers late
  if {[string match gate_delay_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  lappend taps [list $input [late_arrival "[$inst getName]/A"] $x $y]
}
puts "macro_clocks: [llength $taps] tree buffers as taps"

proc pick_tap {inst delay taps target tolerance microns} {
  lassign [$inst getLocation] gate_x gate_y
  foreach reach {30 60 120 250} {
    set best ""
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($microns)}]
      if {$distance > $reach} continue
      if {$arrival + $delay > $target + $tolerance} continue
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best $tap
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "macro_clocks: no tap early enough for [$inst getName]"
}

# pick with a guessed gate delay, then again with the measured one
foreach entry $gates {
  lassign $entry inst macro_pin
  set tap [pick_tap $inst 90 $taps $target $tolerance $microns]
  [$inst findITerm CLK] connect [lindex $tap 0]
  dict set picked $inst $tap
}
estimate_parasitics -placement
foreach entry $gates {
  lassign $entry inst macro_pin
  set delay [expr {[late_arrival $macro_pin] - [lindex [dict get $picked $inst] 1]}]
  set tap [pick_tap $inst $delay $taps $target $tolerance $microns]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [lindex $tap 0]
}
estimate_parasitics -placement

# delay buffers
set added 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach entry $gates {
    lassign $entry inst macro_pin
    set gate [$inst getName]
    set early [expr {$target - [late_arrival $macro_pin]}]
    if {$early <= $tolerance} continue
    set stages [expr {max(1, int(round($early / 22.0)))}]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name "macro_delay_${added}"
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name $name -net_name ${name}_clk
      incr added
    }
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    set changed 1
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# result
foreach entry $gates {
  lassign $entry inst macro_pin
  set gate [$inst getName]
  set gate_arrival [late_arrival $gate/CLK]
  set macro_arrival [late_arrival $macro_pin]
  puts [format "macro_clocks: %-45s gate %6.1f  macro %6.1f  (%+.1f from the mean)" \
    $gate $gate_arrival $macro_arrival [expr {$macro_arrival - $target}]]
}
puts "macro_clocks: $added delay buffers"
foreach net [$block getNets] {
  if {[string match macro_delay_* [$net getName]]} { $net setSigType CLOCK }
}
detailed_placement
estimate_parasitics -placement
