# Slew repair on the routed database without new routing. Every driver of a net that misses the slew
# limit on the extracted design is swapped for the SLVT cell of the same function and drive, whose
# footprint and pins are the same, so the wires stay as they are. The stage fails if a miss is left.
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
if {$left > 0} {
  error "slew_swap: $left slew misses left after the swap"
}
write_db $::env(RESULTS_DIR)/5_4_slew_swap.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_slew_swap.sdc
