# The partitions' clock pins come off the clock before the tree (cts_pre.tcl). Here they get a
# balanced branch of their own from the clock port: one buffer by the port, one at the spine's
# centre and one for each half of the spine. The register tree is then delayed until the spine
# registers meet the partitions' registers, whose mean arrival behind the clock pin comes with the
# partition's timing view.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set tolerance 10
set branch_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L

proc late_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "partition_clocks: no clock arrives at $pin"
  }
  return $arrival
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the partition's own insertion, from its timing view
set latency_file $::env(RLC_WINDOW_VIEWS)/rlc_window_slow.latency
if {![file exists $latency_file]} {
  error "partition_clocks: $latency_file is missing; the views must come from a database with a clock tree"
}
set input [open $latency_file]
set partition_latency [string trim [read $input]]
close $input
puts "partition_clocks: partition registers $partition_latency ps behind the clock pin"

# partition pins
set port_net [[$block findBTerm clk] getNet]
set west {}
set east {}
set all_x {}
set all_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlc_window"} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne "NULL"} {
    error "partition_clocks: [$inst getName]/clk already has a clock"
  }
  $iterm connect $port_net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend all_x $x
  lappend all_y $y
  dict set pin_location [$inst getName] [list $x $y]
}
estimate_parasitics -placement
set centre_x [mean_of $all_x]
set centre_y [mean_of $all_y]
dict for {name location} $pin_location {
  if {[lindex $location 0] < $centre_x} {
    lappend west $name
  } else {
    lappend east $name
  }
}
if {[llength $west] != 4 || [llength $east] != 4} {
  error "partition_clocks: expected four partitions on each side of the centre"
}

proc um {dbu} {
  upvar microns microns
  return [expr {double($dbu) / $microns}]
}

# insert_buffer appends a number to the names that it is given, so the new cell's name is read back
proc add_clock_buffer {cell loads x y name} {
  set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]]
  set inst [[ord::get_db_block] findInst $buffer]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  return $buffer
}

# branch, built from the leaves up
set side_buffers {}
foreach side {west east} {
  set pins {}
  set xs {}
  foreach name [set $side] {
    lappend pins [get_pins $name/clk]
    lappend xs [lindex [dict get $pin_location $name] 0]
  }
  set buffer [add_clock_buffer $branch_cell $pins [um [mean_of $xs]] [um $centre_y] partition_clock_$side]
  lappend side_buffers $buffer

  # The net takes the tree's double-spacing rule from the clock net, which the gcells at the
  # partitions' pin edge cannot give.
  [[[$block findInst $buffer] findITerm Y] getNet] setNonDefaultRule NULL
}
set centre_buffer [add_clock_buffer $branch_cell [get_pins [lmap name $side_buffers { string cat $name /A }]] \
  [um $centre_x] [um $centre_y] partition_clock_centre]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [um [expr {[$port_box yMin] - round(4.0 * $microns)}]]
set root_buffer [add_clock_buffer $branch_cell [get_pins $centre_buffer/A] $port_x $root_y partition_clock_root]

# partition registers, from the pins and the view
proc partition_registers {} {
  upvar pin_location pin_location partition_latency partition_latency
  set arrivals {}
  foreach name [dict keys $pin_location] {
    lappend arrivals [expr {[late_arrival $name/clk] + $partition_latency}]
  }
  return $arrivals
}

proc spine_registers {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    lappend arrivals [late_arrival [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "partition_clocks: no spine register on clk"
  }
  return $arrivals
}

# Delay buffers go in front of whichever side is early: the register tree's root, or the branch
# below its root buffer.
set register_loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne $root_buffer} {
    lappend register_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
if {![llength $register_loads]} {
  error "partition_clocks: the clock port drives no register tree"
}
set added 0
for {set round 0} {$round < 60} {incr round} {
  set gap [expr {[mean_of [partition_registers]] - [mean_of [spine_registers]]}]
  if {abs($gap) <= $tolerance} break
  # each delay buffer stands 2 um below the last, so that every net between them has a wire
  set delay_y [expr {$root_y - 2.0 * ($added + 1)}]
  if {$gap > 0} {
    set delay [add_clock_buffer $delay_cell $register_loads $port_x $delay_y partition_clock_delay]
    set register_loads [get_pins $delay/A]
  } else {
    add_clock_buffer $delay_cell [get_pins $centre_buffer/A] $port_x $delay_y partition_clock_delay
  }
  incr added
}

# result
foreach name [lsort [dict keys $pin_location]] {
  puts [format "partition_clocks: %-10s pin %6.1f  registers %6.1f" $name [late_arrival $name/clk] \
    [expr {[late_arrival $name/clk] + $partition_latency}]]
}
set spine_arrivals [spine_registers]
puts [format "partition_clocks: spine registers mean %.1f, from %.1f to %.1f, over %d registers" \
  [mean_of $spine_arrivals] [tcl::mathfunc::min {*}$spine_arrivals] [tcl::mathfunc::max {*}$spine_arrivals] \
  [llength $spine_arrivals]]
puts "partition_clocks: $added delay buffers"
if {abs([mean_of [partition_registers]] - [mean_of $spine_arrivals]) > $tolerance} {
  error "partition_clocks: spine and partition registers still differ by more than $tolerance ps"
}
detailed_placement
estimate_parasitics -placement
