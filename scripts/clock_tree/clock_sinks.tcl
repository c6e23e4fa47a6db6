# usage: BUILD=DIR CORNER=SS|TT|FF [MODE=func|shift] OUT=DIR openroad -no_init -no_splash -exit scripts/clock_tree/clock_sinks.tcl
# Writes clock_sinks_CORNER.tsv (every pin the tree reaches) and clock_nets_CORNER.tsv (every net of the tree).

source [file join [file dirname [info script]] session.tcl]

# the tree's own delay is measured, as the clock insertion script does
unset_timing_derate
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end > /dev/null

set microns [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  set name [plain $name]
  if {[string first . $name] < 0} {
    return partition
  }
  return [lindex [split $name .] 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]
  return [list [format %.3f $x] [format %.3f $y]]
}

proc pin_figure {name property} {
  set pin [sta::find_pin [plain $name]]
  if {$pin eq "NULL"} {
    fail "no pin [plain $name] in the timing graph"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $property at [plain $name]"
  }
  return $value
}

proc slew_at {name} {
  return [expr {max([pin_figure $name slew_max_rise], [pin_figure $name slew_max_fall])}]
}

# macro clock gates drive a macro clock pin through their GCLK net
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] drives nothing"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set macro_gates [$inst getName] 1
    }
  }
}

# walk the tree from the clock port, carrying the nearest gate above and the buffer depth
set clock_port [expr {[info exists ::env(CLOCK_PORT)] && $::env(CLOCK_PORT) ne "" ? $::env(CLOCK_PORT) : "clk"}]
set root [$block findBTerm $clock_port]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  fail "no clock port $clock_port"
}
set sinks [open $out/clock_sinks_$corner.tsv w]
puts $sinks "pin\tkind\tcell\tunit\tx_um\ty_um\tgate\tgate_kind\tdriver\tdriver_class\tbuffers\tarrival_ps\tslew_ps"
set nets_file [open $out/clock_nets_$corner.tsv w]
puts $nets_file "net\tdriver\tdriver_cell\tdriver_class\tgate\tregister_pins\tother_pins\tdriver_slew_ps\tworst_slew_ps\tworst_pin"
set queue [list [list [$root getNet] $clock_port port - 0]]
set counts [dict create register 0 macro 0 gate 0 dummy 0]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net driver driver_class gate depth
  set loads {}
  set registers 0
  set others 0
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set kind gate
      set output [[$inst findITerm GCLK] getNet]
      set class [expr {[dict exists $macro_gates [$inst getName]] ? "macro_gate" : "register_gate"}]
      lappend next [list $output [$inst getName] $class [$inst getName] $depth]
      incr others
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        dict incr counts dummy
        continue
      }
      lappend next [list [$output getNet] [$inst getName] buffer $gate [expr {$depth + 1}]]
      lappend loads [list $pin [slew_at $pin]]
      incr others
      continue
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macro
      incr others
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      set kind register
      incr registers
    } else {
      fail "clock net [plain [$net getName]] reaches $pin of a $master"
    }
    dict incr counts $kind
    lassign [centre $inst] x y
    set gate_kind [expr {$gate eq "-" ? "-" : ([dict exists $macro_gates $gate] ? "macro" : "register")}]
    set arrival [pin_figure $pin arrival_max_rise]
    set slew [slew_at $pin]
    lappend loads [list $pin $slew]
    puts $sinks [join [list [plain $pin] $kind $master [unit_of [$inst getName]] $x $y [plain $gate] $gate_kind \
      [plain $driver] $driver_class $depth [format %.2f $arrival] [format %.2f $slew]] \t]
  }

  # buffers are leaves when they drive register pins, trunk otherwise
  set class $driver_class
  if {$class eq "buffer"} {
    set class [expr {$registers ? "leaf" : "trunk"}]
  }
  if {[llength $loads] == 0} {
    fail "clock net [plain [$net getName]] has no load but dummy loads"
  }
  set worst [lindex [lsort -real -decreasing -index 1 $loads] 0]
  if {$driver eq $clock_port} {
    set driver_slew [slew_at $clock_port]
    set driver_cell port
  } else {
    set driver_inst [$block findInst $driver]
    set output_pin [expr {$driver_class in {register_gate macro_gate} ? "GCLK" : "Y"}]
    set driver_slew [slew_at "$driver/$output_pin"]
    set driver_cell [[$driver_inst getMaster] getName]
  }
  puts $nets_file [join [list [plain [$net getName]] [plain $driver] $driver_cell $class [plain $gate] $registers $others \
    [format %.2f $driver_slew] [format %.2f [lindex $worst 1]] [plain [lindex $worst 0]]] \t]
  set queue [concat $queue $next]
}
close $sinks
close $nets_file
puts "clock_tree: [dict get $counts register] register, [dict get $counts macro] macro and [dict get $counts gate] gate clock pins, [dict get $counts dummy] dummy loads"
if {[dict get $counts register] == 0} {
  fail "the tree from $clock_port reaches no register"
}
