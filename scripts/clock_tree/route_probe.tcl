# usage: ODB=FILE.odb CORNER=SS|TT|FF [OUT=FILE.tsv] openroad -no_init -no_splash -exit scripts/clock_tree/route_probe.tcl
# A tree trial read at global routing: the database is routed globally as the flow would, and the
# register clock pins' arrival (derates removed) and slew come from its estimated parasitics.

proc fail {message} {
  puts "route_probe: FAIL: $message"
  exit 1
}

foreach name {ODB CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  fail "CORNER is $corner, not one of SS TT FF"
}
set project [file normalize [file join [file dirname [info script]] .. ..]]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
    if {![file readable $lib]} {
      fail "cannot read $lib"
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {![file readable $::env(ODB)]} {
  fail "cannot read $::env(ODB)"
}
read_db $::env(ODB)
read_sdc $project/constraints/rlc_window.func.sdc
set_propagated_clock [all_clocks]

# the flow's routing layers and adjustment (flow/rlc_window/config.mk, the platform's fastroute.tcl)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M5-M6
set_routing_layers -signal M2-M6
global_route
estimate_parasitics -global_routing
unset_timing_derate

set arrivals {}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $slew]} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  lappend arrivals [list [get_full_name $pin] $arrival $slew]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}
if {[llength $arrivals] == 0} {
  fail "no register clock pin"
}
set sorted [lsort -real -index 1 $arrivals]
lassign [lindex $sorted 0] first_pin first
lassign [lindex $sorted end] last_pin last
puts [format "route_probe: %s %d register clock pins, %.1f to %.1f ps, skew %.1f ps" \
  $corner [llength $arrivals] $first $last [expr {$last - $first}]]
puts "route_probe: earliest $first_pin, latest $last_pin"
puts [format "route_probe: %s worst register clock slew %.1f ps at %s" $corner $worst_slew $slew_pin]
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set output [open $::env(OUT) w]
  foreach entry $arrivals {
    puts $output [join $entry "\t"]
  }
  close $output
}
