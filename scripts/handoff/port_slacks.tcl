source [file dirname [info script]]/integration_session.tcl

set build [need_setting BUILD]
set mode [need_setting MODE]
set corner [need_setting CORNER]
set output [need_setting OUT]
set constraints [need_setting CONSTRAINTS]
set top lectoure_rlc
set run $build/signoff/$top

set tag [read_corner_libraries $corner [list $build/$top/partition/rlc_window_$corner.lib]]
read_db [need_file $run/layout/final.odb]
read_timing $run/parasitics/$tag.spef $constraints/$top.$mode.sdc

set record [open $output w]
puts $record "session\t$top\t$mode\t$corner\t$tag"
foreach side {max min} {
  puts $record [format "worst\t%s\t%.3f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

# Each port is searched on its own, so that a worse path from another start to the same endpoint
# cannot hide it. A port without a timed path (a held or cut input) is written as such.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
set ports 0
foreach name $names {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {$name in $clock_ports} {
    puts $record "clock\t$name"
    continue
  }
  incr ports
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts $record "port\t$name\t$direction\t$side\tuntimed"
      continue
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    puts $record [format "port\t%s\t%s\t%s\t%.3f\t%s\t%s" $name $direction $side [expr {[$worst slack] * 1e12}] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
  }
}
puts $record "end\t$ports"
close $record
puts "port_slacks: $ports ports of $top, $mode at $corner, written to $output"
