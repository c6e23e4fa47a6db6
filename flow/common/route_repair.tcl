# Repair on the routed database, run by the flow's run target after 5_route.odb.
#
# The flow's last repair works on global-route estimates, and some misses show only once the design
# is detailed-routed and extracted. Each round here extracts the routed design, repairs slew,
# capacitance, setup and hold on those parasitics at both corners, and routes the changed nets again
# incrementally. Rounds stop once the extracted design meets its aims.
source $::env(SCRIPTS_DIR)/load.tcl
set ::route_repair_dir [file dirname [info script]]
source [file join $::route_repair_dir end_stubs.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 3}]
set setup_aim [expr {[info exists ::env(ROUTE_REPAIR_SETUP_PS)] ? $::env(ROUTE_REPAIR_SETUP_PS) : 10}]
set hold_aim [expr {[info exists ::env(ROUTE_REPAIR_HOLD_PS)] ? $::env(ROUTE_REPAIR_HOLD_PS) : 10}]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# A level with register clock gates balances their groups by cell flavour once each round's
# extraction is read (ROUTE_REPAIR_BALANCE_TCL): the swaps change no wire, so the parasitics stay
# valid, and the round's repair then sees the balanced tree.
set ::balance [env_var_exists_and_non_empty ROUTE_REPAIR_BALANCE_TCL]
if {$::balance} {
  source $::env(ROUTE_REPAIR_BALANCE_TCL)
}

proc extract_and_report {stem} {
  set spef $::env(RESULTS_DIR)/$stem.spef
  set odb $::env(RESULTS_DIR)/$stem.odb
  write_db $odb
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    -threads $::env(NUM_CORES) [file join $::route_repair_dir extract.tcl] \
    >@ stdout 2>@ stderr
  file delete $odb
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {$::balance} {
    gate_vt_balance::run " $stem"
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "route_repair %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $stem $setup $hold $slew $cap]
  report_tns
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -violators
  return [list $setup $hold $slew $cap]
}

source [file join $::route_repair_dir incremental_route.tcl]
set detail_args [incremental_detail_args 5_4_route_repair_drc.rpt]

set extracted 0
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [extract_and_report 5_4_route_repair_$round] setup hold slew cap
  set extracted 1
  if {$setup >= $setup_aim && $hold >= $hold_aim && $slew == 0 && $cap == 0} {
    puts "route_repair: aims met before round $round"
    break
  }
  set extracted 0

  # The hold pass runs only when hold misses its aim. After the range queue change the partition met
  # its hold aim (8.2 ps) in the first round and missed only setup (-4.2 ps), and a hold pass at the
  # flow's margin still inserted 70 buffers, beside which the router then kept its violations. The
  # design pass stays ahead of the setup pass, which stopped with RSZ-0074 on a global route
  # without it.
  remove_fillers
  set before [net_terminals $block]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin [expr {$setup_aim + 5}] -repair_tns 100 -verbose
  if {$hold < $hold_aim} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  detailed_placement
  check_placement

  # A net whose terminals changed in any way (a new, removed, resized or moved cell on it) loses
  # its wires, so that the router lays it anew rather than joining old wires to pins that have
  # moved. The router stops on such a broken net otherwise.
  set after [net_terminals $block]
  set destroyed 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr destroyed
  }
  puts "route_repair round $round: [dict size $after] routed nets, $destroyed to route again"
  global_route -end_incremental

  route_repair_detailed $block $detail_args
  if {[check_antennas]} {
    repair_antennas
    route_repair_detailed $block $detail_args
  }
  if {![design_is_routed]} {
    error "route_repair: nets are left unrouted after round $round"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

if {!$extracted} {
  lassign [extract_and_report 5_4_route_repair_final] setup hold slew cap
}
fold_end_stubs $block
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log
write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_route_repair.sdc
