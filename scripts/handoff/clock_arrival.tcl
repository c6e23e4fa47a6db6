source [file dirname [info script]]/integration_session.tcl

set build [need_setting BUILD]
set level [need_setting LEVEL]
set corner [need_setting CORNER]
set output [need_setting OUT]
set constraints [need_setting CONSTRAINTS]
set top lectoure_rlc
set partition rlc_window
set top_run $build/signoff/$top
set partition_run $build/signoff/$partition

switch -- $level {
  rlc_window {
    set tag [read_corner_libraries $corner {}]
    read_db [need_file $partition_run/layout/final.odb]
    read_timing $partition_run/parasitics/$tag.spef $constraints/$partition.func.sdc
  }
  lectoure_rlc {
    set tag [read_corner_libraries $corner [list $build/$top/partition/${partition}_$corner.lib]]
    read_db [need_file $top_run/layout/final.odb]
    read_timing $top_run/parasitics/$tag.spef $constraints/$top.func.sdc
  }
  flat {
    if {[info commands ord::get_db] ne ""} {
      fail "the flat netlists are read in sta, not openroad"
    }
    set tag [read_corner_libraries $corner {}]
    read_verilog [need_file $top_run/layout/final.v]
    read_verilog [need_file $partition_run/layout/final.v]
    if {![link_design $top]} {
      fail "cannot link $top"
    }
    set copies [get_cells -quiet -filter "ref_name == $partition" *]
    if {[llength $copies] != 8} {
      fail "$top holds [llength $copies] copies of $partition, not 8"
    }
    set ::clock_tree_built 1
    read_sdc [need_file $constraints/$top.func.sdc]
    set_propagated_clock [all_clocks]
    read_spef [need_file $top_run/parasitics/$tag.spef]
    foreach copy $copies {
      read_spef -path [get_full_name $copy] [need_file $partition_run/parasitics/$tag.spef]
    }
    set_cmd_units -time ps
  }
  default {
    fail "LEVEL must be rlc_window, lectoure_rlc or flat, not '$level'"
  }
}

set record [open $output w]
puts $record "session\t$level\t$corner\t$tag"

# register, macro and partition clock pins of one clock, each with the given arrival
proc clock_sinks {clock side} {
  set found [dict create register {} partition_register {} macro {} partition {}]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no arrival at [get_full_name $pin]"
    }
    set arrival [expr {$side eq "late" ? $late : ($early + $late) / 2}]
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
      set kind [expr {[string match u_bearer*/* $name] ? "partition_register" : "register"}]
    } elseif {$master eq $::partition} {
      set kind partition
    } else {
      set kind macro
    }
    dict lappend found $kind [list $name $arrival]
  }
  if {[llength [dict get $found register]] + [llength [dict get $found partition_register]] == 0} {
    fail "no register is clocked by $clock"
  }
  return $found
}

proc write_sinks {record word clock kind entries} {
  if {[llength $entries] == 0} {
    return
  }
  set sorted [lsort -real -index 1 $entries]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  puts $record [format "%s\t%s\t%s\t%d\t%.3f\t%s\t%.3f\t%s\t%.3f" $word $clock $kind [llength $entries] \
    [expr {$sum / [llength $entries]}] {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}

# The port budgets refer to the registers' mean arrival, which the SDC takes midway between the derated
# early and late arrival. The own checks measure the tree's late arrival with the derates taken off.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach clock_name $clock_names {
  if {$level ne "flat"} {
    puts $record [format "mean_sdc\t%s\t%.3f" $clock_name [mean_clock_arrival $clock_name]]
  }
  dict for {kind entries} [clock_sinks $clock_name middle] {
    write_sinks $record middle $clock_name $kind $entries
  }
}

unset_timing_derate
report_checks -path_delay max -format end > /dev/null

foreach clock_name $clock_names {
  set found [clock_sinks $clock_name late]
  dict for {kind entries} $found {
    write_sinks $record late $clock_name $kind $entries
  }
  set registers [concat [dict get $found register] [dict get $found partition_register]]
  write_sinks $record late $clock_name all_registers $registers
  write_sinks $record late $clock_name all_sinks [concat $registers [dict get $found macro]]

  # the copies' own spread, from the block's clock pin
  if {$level eq "flat"} {
    foreach copy $copies {
      set prefix "[get_full_name $copy]/"
      set inside {}
      foreach entry $registers {
        if {[string first $prefix [lindex $entry 0]] == 0} {
          lappend inside $entry
        }
      }
      write_sinks $record late $clock_name "copy:[get_full_name $copy]" $inside
    }
  }
}

# partition clock pins behind the block's clock pin
if {$level eq "lectoure_rlc"} {
  foreach copy [get_cells -quiet -filter "ref_name == $partition" *] {
    set pin [get_pins [get_full_name $copy]/clk]
    puts $record [format "partition_pin\t%s\t%.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
puts $record "end"
close $record
puts "clock_arrival: $level at $corner written to $output"
