source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set work $::env(HANDOFF_WORK)/lectoure_rlc
set odb $::env(TOP_ODB)
lassign [find_sdc_file [file tail $odb]] stage sdc_file
if {$stage < 6} {
  error "top_views: $odb is not a routed database"
}
read_db $odb
read_spef [file rootname $odb].spef

# write_timing_model counts the driving cell into every arc, so the model is timed without it
set input [open $sdc_file]
set lines [split [string map [list "\\\n" " "] [read $input]] "\n"]
close $input
set stripped $work/lectoure_rlc_$corner.sdc
set output [open $stripped w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $output
puts "top_views: $dropped set_driving_cell lines left out of [file tail $sdc_file]"
read_sdc $stripped
set_propagated_clock [all_clocks]

# the model would carry the source latency otherwise
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lectoure_rlc_$corner $work/lectoure_rlc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/lectoure_rlc.lef
}
puts "top_views: model written from [file tail $odb] at the $corner corner"
