# The tree builder balances the register tree against the tree of the gates and their copies
# without counting the copies' own delay, so the registers behind gates arrive later than the
# ungated ones. The register tree's root is delayed here by the one cell, of those listed, that
# leaves the least skew between all registers, or by none where none helps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set candidates {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}

proc root_skew {} {
  set low 1e30
  set high -1e30
  set ungated {}
  set gated {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "root_balance: no clock arrives at [get_full_name $pin]"
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$high - $low}] $low $high]
}

set root [$block findNet clk_regs]
if {$root eq "NULL"} {
  error "root_balance: the tree builder made no register tree (net clk_regs)"
}
set driver [$root getFirstOutput]
if {$driver eq "NULL"} {
  error "root_balance: clk_regs has no driver"
}
set root_buffer [$driver getInst]
set root_pin "[$root_buffer getName]/A"
lassign [$root_buffer getLocation] x y
set location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]

lassign [root_skew] best_skew low high
puts [format "root_balance: registers %.1f to %.1f ps, skew %.1f ps without a root delay" $low $high $best_skew]
set best ""
foreach cell $candidates {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] -location $location \
    -buffer_name root_delay -net_name root_delay_clk
  estimate_parasitics -placement
  lassign [root_skew] skew low high
  puts [format "root_balance: %s at the root, registers %.1f to %.1f ps, skew %.1f ps" $cell $low $high $skew]
  if {$skew < $best_skew - 2.0} {
    set best_skew $skew
    set best $cell
  }

  # the trial cell comes out again and the root pin goes back on its net
  set inst [[[$root_buffer findITerm A] getNet] getFirstOutput]
  if {$inst eq "NULL"} {
    error "root_balance: the trial $cell is not at the root"
  }
  set inst [$inst getInst]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

if {$best ne ""} {
  insert_buffer -buffer_cell $best -load_pins [get_pins $root_pin] -location $location \
    -buffer_name root_delay -net_name root_delay_clk
  [[$root_buffer findITerm A] getNet] setSigType CLOCK
  detailed_placement
  estimate_parasitics -placement
  puts [format "root_balance: %s taken, skew %.1f ps" $best $best_skew]
} else {
  puts "root_balance: no root delay taken"
}
