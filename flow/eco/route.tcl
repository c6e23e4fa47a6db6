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

# nets that the earlier stages marked
set reroute {}
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net eco_reroute]
  if {$mark ne "NULL"} {
    lappend reroute $net
    odb::dbProperty_destroy $mark
  }
}

# The edits were made in earlier sessions, so the router learns of each marked net here: every
# pin is taken off and put back once the incremental session is open.
proc eco_refresh {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $destroyed
}

global_route -start_incremental
set destroyed [eco_refresh $reroute]
global_route -end_incremental
puts "eco route: [llength $reroute] nets to route again, $destroyed of them had wires"

# A routed block can stop with DRT-1231 (a pin without an access point) on nets that the ECO did
# not touch. The wires of those pins' nets are destroyed as well and the router runs again.
proc eco_detailed_route {args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $output] {
      set slash [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
    if {$attempt >= 3 || [llength $nets] == 0} {
      error $message
    }
    puts "eco route: DRT-1231 on [join [lmap net $nets { $net getName }] {, }], routing again"
    global_route -start_incremental
    eco_refresh $nets
    global_route -end_incremental
  }
}

eco_detailed_route {*}$detail_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  eco_detailed_route {*}$detail_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "eco route: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_route_antennas.log

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_2_eco_place.sdc $::env(RESULTS_DIR)/5_route.sdc
