foreach lib $env(LIBS) { read_liberty $lib }
read_verilog $env(NETLIST)
link_design $env(TOP)
read_spef $env(SPEF)

# The power session reads only the port loads that sign-off wrote, in its units, and none of the
# mode's clocks, because the clocks that pass the macros' combinational arcs would set the activity
# of the read-data logic. The kinds session needs the clocks to find the clock network.
if {$env(SDC) ne ""} { read_sdc $env(SDC) }
if {$env(PORTS) ne ""} {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $env(PORTS)
}

# the activity file fills a table in the ::so namespace before it applies it
namespace eval ::so {}
source $env(ACTIVITY)

# clock network
set clock_instances [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set clock_instances [get_full_name [$pin instance]] 1 }
}
set register_instances [dict create]
foreach instance [all_registers -cells] { dict set register_instances [get_full_name $instance] 1 }

# power by instance
set table [open $env(OUT) w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {[$instance liberty_cell] eq "NULL"} {
    puts "Error: no Liberty cell for $name ($cell)"
    exit 1
  }
  if {[lsearch -exact $env(MACROS) $cell] >= 0} {
    set kind macro
  } elseif {[dict exists $clock_instances $name]} {
    set kind clock
  } elseif {[dict exists $register_instances $name]} {
    set kind sequential
  } else {
    set kind combinational
  }
  puts $table [join [list [string map {\\ {}} $name] $cell $kind {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table
