source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_place.odb 5_2_eco_place.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

set detail_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_route_drc.rpt -verbose 1]
append_env_var detail_args dbProcessNode -db_process_node 1
append_env_var detail_args OR_SEED -or_seed 1
append_env_var detail_args OR_K -or_k 1
append_env_var detail_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var detail_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# nets that the earlier stages marked, and those of pins that stopped an earlier attempt
set reroute {}
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net eco_reroute]
  if {$mark ne "NULL"} {
    lappend reroute $net
    odb::dbProperty_destroy $mark
  }
}
set retry_file $::env(RESULTS_DIR)/5_3_eco_route.nets
if {[file exists $retry_file]} {
  set handle [open $retry_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $reroute} {
      lappend reroute $net
    }
  }
  close $handle
}

# The edits were made in earlier sessions, so the global router would keep the old guides of the
# marked nets and give the new ones none. Each marked net is therefore built anew, under its own
# name, while the incremental session is open, and the router then routes all of them.
proc eco_renew {block net} {
  set name [$net getName]
  set copy [odb::dbNet_create $block "${name}_eco_renew"]
  $copy setSigType [$net getSigType]
  $copy setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $copy
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $copy
  }
  odb::dbNet_destroy $net
  $copy rename $name
}

global_route -start_incremental
set destroyed 0
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  eco_renew $block $net
}
global_route -end_incremental
puts "eco route: [llength $reroute] nets to route again, $destroyed of them had wires"

# A routed block can stop with DRT-1231 (a pin without an access point) on nets that the ECO did
# not touch. Those pins' nets are added to the retry list and the stage fails, so that make runs it
# again in a new session. A second run in the same session rerouted the whole block and did not
# converge.
utl::teeStringBegin
set failed [catch {detailed_route {*}$detail_args} message]
set output [utl::teeStringEnd]
if {$failed} {
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $output] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  if {[llength $names]} {
    set handle [open $retry_file a]
    puts $handle [join [lsort -unique $names] "\n"]
    close $handle
    close [open $::env(RESULTS_DIR)/5_3_eco_route.retry w]
    puts "eco route: DRT-1231 on [join [lsort -unique $names] {, }], to be routed again"
  }
  error $message
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$detail_args
  incr antenna_rounds
}
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_3_eco_route-unrouted.odb
  error "eco route: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_route_antennas.log

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_2_eco_place.sdc $::env(RESULTS_DIR)/5_route.sdc
