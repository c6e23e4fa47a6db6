# Slew repair on the routed database. Every driver of a net that misses the slew limit on the
# extracted design is first swapped for the SLVT cell of the same function and drive, whose footprint
# and pins are the same, so the wires stay as they are. Where a miss is left, the wire itself is too
# long for its driver: a buffer goes in halfway between the driver and the pins that miss, and only
# the nets whose pins changed are routed again incrementally. The stage fails if a miss is left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set here [file dirname [info script]]
set spef $::env(RESULTS_DIR)/5_4_slew_swap.spef
set odb $::env(RESULTS_DIR)/5_4_slew_swap_extract.odb

proc extract {block odb spef here} {
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) [file join $here extract.tcl] >@ stdout 2>@ stderr
  file delete $odb
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# the drivers of the pins that report_check_types lists over the limit
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields end] ne "(VIOLATED)"} continue
    set name [lindex $fields 0]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "slew_swap: pin $name of the slew report is not found"
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

extract $block $odb $spef $here
set drivers [slew_drivers]
set misses [sta::max_slew_violation_count]
puts "slew_swap: $misses slew misses, drivers: $drivers"
if {$misses > 0 && ![llength $drivers]} {
  report_check_types -max_slew -violators
  error "slew_swap: $misses slew misses, and no driver was read from the report"
}

set swapped 0
foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    error "slew_swap: $name is $master, which has no faster flavour"
  }
  set target [$db findMaster $faster]
  if {$target eq "NULL"} {
    error "slew_swap: no master $faster for $name"
  }
  $inst swapMaster $target
  puts "slew_swap: $name $master -> $faster"
  incr swapped
}

extract $block $odb $spef $here
set left [sta::max_slew_violation_count]
puts "slew_swap: $swapped drivers swapped, $left slew misses left"
report_check_types -max_slew -violators

# the pins over the limit, by the net that drives them
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields end] ne "(VIOLATED)"} continue
    set name [lindex $fields 0]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "slew_swap: pin $name of the slew report is not found"
    }
    if {[get_property $pin direction] ne "input"} continue
    dict lappend pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $pins
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "slew_swap: no place for pin [get_full_name $pin]"
  }
  return [list $x $y]
}

if {$left > 0} {
  set misses [slew_pins]
  if {[dict size $misses] == 0} {
    error "slew_swap: $left slew misses left, and no input pin was read from the report"
  }
  source [file join $here incremental_route.tcl]
  set detail_args [incremental_detail_args 5_4_slew_swap_drc.rpt]
  set buffer_cell [expr {[info exists ::env(SLEW_SWAP_BUFFER)] ? $::env(SLEW_SWAP_BUFFER) : "BUFx4f_ASAP7_75t_SL"}]
  set microns [$block getDbUnitsPerMicron]
  remove_fillers
  set before [net_terminals $block]
  global_route -start_incremental
  set index 0
  dict for {net pins} $misses {
    set net_object [get_nets -of_objects [lindex $pins 0]]
    set driver [get_pins -of_objects $net_object -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "slew_swap: net $net has [llength $driver] drivers"
    }
    lassign [pin_xy $driver] x0 y0
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [pin_xy $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $microns}]
    set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $microns}]
    insert_buffer -buffer_cell $buffer_cell -net $net_object -load_pins $pins \
      -location [list $x $y] -buffer_name slew_swap_buffer$index -net_name slew_swap_net$index
    puts [format "slew_swap: %s at (%.1f, %.1f) um drives %s" slew_swap_buffer$index $x $y \
      [join [lmap pin $pins {get_full_name $pin}] {, }]]
    incr index
  }
  detailed_placement
  check_placement
  set after [net_terminals $block]
  set destroyed 0
  dict for {name terminals} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terminals} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr destroyed
  }
  puts "slew_swap: $index buffers inserted, $destroyed nets to route again"
  global_route -end_incremental
  route_repair_detailed $block $detail_args
  if {[check_antennas]} {
    repair_antennas
    route_repair_detailed $block $detail_args
  }
  if {![design_is_routed]} {
    error "slew_swap: nets are left unrouted after the buffers"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract $block $odb $spef $here
  set left [sta::max_slew_violation_count]
  puts "slew_swap: $left slew misses left after the buffers"
  report_check_types -max_slew -violators
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
if {$left > 0} {
  error "slew_swap: $left slew misses left"
}
write_db $::env(RESULTS_DIR)/5_4_slew_swap.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_slew_swap.sdc
