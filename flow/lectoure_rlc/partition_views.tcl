source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set stem [file rootname [file tail $::env(PARTITION_ODB)]]
lassign [find_sdc_file $stem.odb] stage sdc_file
read_db $::env(PARTITION_ODB)

# write_timing_model counts the driving cell into every arc, so the views are timed without it
set input [open $sdc_file]
set lines [split [string map [list "\\\n" " "] [read $input]] "\n"]
close $input
set output [open $views/rlc_window_$corner.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $output
read_sdc $views/rlc_window_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# the top balances its spine registers against this mean register arrival
if {$stage >= 4} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrives at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set latency [open $views/rlc_window_$corner.latency w]
  puts $latency [format "%.1f" [expr {$sum / $count}]]
  close $latency
  puts [format "Partition registers: mean clock arrival %.1f ps over %d registers" [expr {$sum / $count}] $count]
}

write_timing_model -library_name rlc_window_$corner $views/rlc_window_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rlc_window.lef
}
puts "Partition view written from $stem.odb (stage $stage) at the $corner corner"
