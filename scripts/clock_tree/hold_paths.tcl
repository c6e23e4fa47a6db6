# usage: BUILD=DIR CORNER=FF MODE=func|shift OUT=DIR [HOLD_BUFFERS=PATTERN] openroad -no_init -no_splash -exit scripts/clock_tree/hold_paths.tcl
# Writes hold_buffers_CORNER_MODE.tsv and the worst hold path of every endpoint, as timed
# (hold_paths_CORNER_MODE_kept.json) and with the hold buffers' delays taken out (..._removed.json).

source [file join [file dirname [info script]] session.tcl]

set pattern [expr {[info exists ::env(HOLD_BUFFERS)] && $::env(HOLD_BUFFERS) ne "" ? $::env(HOLD_BUFFERS) : "hold*"}]
set microns [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc edge_delays {from to} {
  set edges [get_timing_edges -from $from -to $to]
  if {[llength $edges] == 0} {
    fail "no timing arc from [get_full_name $from] to [get_full_name $to]"
  }
  set rise [get_property [lindex $edges 0] delay_min_rise]
  set fall [get_property [lindex $edges 0] delay_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "no delay on the arc from [get_full_name $from] to [get_full_name $to]"
  }
  return [list $rise $fall]
}

# the register whose clock the port budgets refer to
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] != 1} {
  fail "the constraints refer their port budgets to no single register"
}
set reference [open $out/reference_${corner}_$mode.tsv w]
puts $reference "pin\tearly_ps\tlate_ps"
foreach {label pin} [array get ::clock_arrival::chosen] {
  puts $reference "[get_full_name $pin]\t[format %.3f [get_property $pin arrival_min_rise]]\t[format %.3f [get_property $pin arrival_max_rise]]"
}
close $reference

# hold buffers and what they reach
set buffers {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  fail "no instance matches $pattern"
}
set table [open $out/hold_buffers_${corner}_$mode.tsv w]
puts $table "buffer\tcell\tx_um\ty_um\tdriver\tloads\tendpoints\tcell_rise_ps\tcell_fall_ps\twire_ps"
set arcs {}
foreach inst $buffers {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    fail "$name ($master) is no connected buffer"
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set driver "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
  } else {
    set driver [plain [[lindex [[$input getNet] getBTerms] 0] getName]]
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [[$output getNet] getBTerms] {
    lappend loads [plain [$bterm getName]]
  }
  set a [sta::find_pin "$name/A"]
  set y [sta::find_pin "$name/Y"]
  lassign [edge_delays $a $y] rise fall
  set wire 0.0
  foreach load $loads {
    set pin [sta::find_pin $load]
    lassign [edge_delays $y $pin] wire_rise wire_fall
    set wire [expr {max($wire, $wire_rise, $wire_fall)}]
    lappend arcs [list net $y $pin]
  }
  lappend arcs [list cell $a $y]
  set endpoints [lmap pin [get_fanout -from $y -endpoints_only -flat -trace_arcs all] { get_full_name $pin }]
  set box [$inst getBBox]
  puts $table [join [list $name $master \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]] \
    $driver [join $loads ,] [join [lsort -unique $endpoints] ,] \
    [format %.3f $rise] [format %.3f $fall] [format %.3f $wire]] \t]
}
close $table
puts "clock_tree: [llength $buffers] hold buffers"

# every endpoint's worst hold path as timed
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format json \
  > $out/hold_paths_${corner}_${mode}_kept.json
report_worst_slack -min -digits 2

# The buffers' cell arcs and the wires they drive are given zero delay, which leaves the wire from
# the original driver and the buffers' pin loads in place.
foreach arc $arcs {
  lassign $arc kind from to
  set_assigned_delay -$kind -from $from -to $to 0
}
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format json \
  > $out/hold_paths_${corner}_${mode}_removed.json
report_worst_slack -min -digits 2
