source [file dirname [info script]]/session.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF)

# An object that the SDC or SPEF names and the netlist lacks is only a warning to the reader, so every
# warning while reading them fails the read-back.
proc read_clean {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "[lindex $args end]: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $output line]} {
    error "[lindex $args end] did not read cleanly: $line"
  }
}

set record [open $::env(HANDOFF_WORK)/readback/$level.$mode.txt w]

set lefs {}
set views {}
if {$level eq "lectoure_rlc"} {
  set lefs [list $handoff/rlc_window/rlc_window.lef]
  set views [list $handoff/rlc_window/rlc_window_@corner@.lib]
}
read_handoff_lefs $lefs
read_handoff_libraries {slow fast} $views

# netlist
read_verilog $handoff/$level/$level.v
link_design $level
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "$level.v does not link"
}
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
if {$scan == 0 || [$block findBTerm scan_en] eq "NULL"} {
  error "$level.v holds no scan chain"
}
puts $record "$level/$level.v\tlinked as $level, [llength [$block getInsts]] instances, $scan scan flops, $plain other flops"

# kit macros
if {$level eq "rlc_window"} {
  foreach lef [lsort [glob $handoff/kit/*.lef]] {
    set macro [file rootname [file tail $lef]]
    set copies [llength [get_cells -quiet -filter "ref_name == $macro" *]]
    if {$copies == 0} {
      error "rlc_window.v holds no $macro"
    }
    puts $record "kit/$macro.lef\tlinked as the master of the $copies $macro in rlc_window.v"
    puts $record "kit/$macro.lib\tlinked to the $copies $macro in rlc_window.v, at both corners"
  }
}

# partition copies against its abstract and models
if {$level eq "lectoure_rlc"} {
  set copies [get_cells -quiet -filter "ref_name == rlc_window" *]
  if {[llength $copies] != 8} {
    error "lectoure_rlc.v holds [llength $copies] copies of rlc_window, not 8"
  }
  foreach corner {slow fast} {
    if {[get_lib_cells -quiet rlc_window_$corner/rlc_window] eq ""} {
      error "rlc_window_$corner.lib defines no cell rlc_window"
    }
  }
  puts $record "rlc_window/rlc_window.lef\tlinked as the master of the 8 copies in lectoure_rlc.v"
  puts $record "rlc_window/rlc_window_slow.lib\tlinked to the 8 copies in lectoure_rlc.v"
  puts $record "rlc_window/rlc_window_fast.lib\tlinked to the 8 copies in lectoure_rlc.v"
}

# parasitics
read_clean read_spef -corner slow $handoff/$level/${level}_SS.spef
read_clean read_spef -corner fast $handoff/$level/${level}_FF.spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers\..*Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated partial]} {
  error "cannot read the parasitic annotation report:\n$annotation"
}
set nets [llength [get_nets *]]
if {$unannotated + $partial >= $nets} {
  error "the SPEF of $level annotates none of its $nets nets"
}
foreach {corner tag} {slow SS fast FF} {
  puts $record "$level/${level}_$tag.spef\tread into the $corner corner of the linked netlist, with both files read $unannotated of $nets nets' drivers without parasitics and $partial partly annotated"
}

# constraints
read_clean read_sdc $handoff/$level/$level.$mode.sdc
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  error "$level.$mode.sdc defines no clock"
}
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {![string is double -strict $worst]} {
    error "no $check slack was computed"
  }
  lappend figures [format "worst %s slack %.1f ps" $check [expr {$worst * 1e12}]]
}
puts $record "$level/$level.$mode.sdc\tread on the linked netlist with both SPEF, $clocks clocks, [join $figures {, }]"

# ports for the comparison with the abstract
if {$mode eq "func"} {
  set ports [open $::env(HANDOFF_WORK)/readback/$level.ports w]
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    puts $ports $port
  }
  close $ports
}
close $record
puts "readback: $level in $mode mode read back"
