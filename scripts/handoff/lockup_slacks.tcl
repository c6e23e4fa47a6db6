source [file dirname [info script]]/integration_session.tcl

set build [need_setting BUILD]
set corner [need_setting CORNER]
set output [need_setting OUT]
set constraints [need_setting CONSTRAINTS]
set top lectoure_rlc
set run $build/signoff/$top

set tag [read_corner_libraries $corner [list $build/$top/partition/rlc_window_$corner.lib]]
read_db [need_file $run/layout/final.odb]
read_timing $run/parasitics/$tag.spef $constraints/$top.shift.sdc

proc capture_clock {pin} {
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is captured by [llength $clocks] clocks"
  }
  return [get_full_name $clocks]
}

# The path objects go stale at the next search, so slack and endpoint are read out at once.
proc worst_through {pin side} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 10] {
    set slack [$path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [$path pin]]
    }
  }
  return $worst
}

set latches [get_cells scan_lockup_*]
if {[llength $latches] == 0} {
  fail "no lockup latch in $top"
}

# hold as the shift constraints time it
set record [open $output w]
puts $record "session\t$top\tshift\t$corner\t$tag"
foreach latch $latches {
  set name [get_full_name $latch]
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[llength $clocks] != 1} {
    fail "$name/CLK has [llength $clocks] clocks"
  }
  set worst [worst_through [get_pins $name/Q] min]
  if {$worst eq ""} {
    fail "no hold path through $name/Q"
  }
  lassign $worst slack endpoint
  puts $record [format "transfer\t%s\t%s\t%s\thold\t%.3f\t%s" $name [get_full_name $clocks] \
    [capture_clock $endpoint] [expr {$slack * 1e12}] [get_full_name $endpoint]]
}

# Setup against the shift period: the bound of one core period between the clocks is taken off, so
# that the slack says how far the two clock edges may move apart.
unset_path_exceptions -setup -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -setup -from [get_clocks ring_clk] -to [get_clocks clk]
foreach latch $latches {
  set name [get_full_name $latch]
  set worst [worst_through [get_pins $name/Q] max]
  if {$worst eq ""} {
    fail "no setup path through $name/Q"
  }
  lassign $worst slack endpoint
  puts $record [format "transfer\t%s\t%s\t%s\tsetup\t%.3f\t%s" $name \
    [get_full_name [get_property [get_pins $name/CLK] clocks]] [capture_clock $endpoint] \
    [expr {$slack * 1e12}] [get_full_name $endpoint]]
}
puts $record "end\t[llength $latches]"
close $record
puts "lockup_slacks: [llength $latches] lockup latches of $top, shift at $corner, written to $output"
