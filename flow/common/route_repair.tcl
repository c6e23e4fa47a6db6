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

# a routed net's terminals with each one's cell, place and orientation
proc net_terminals {block} {
  set terminals [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

set detail_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -verbose 1]
append_env_var detail_args dbProcessNode -db_process_node 1
append_env_var detail_args OR_SEED -or_seed 1
append_env_var detail_args OR_K -or_k 1
append_env_var detail_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var detail_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The incremental router can stop with DRT-1231 (a pin without an access point) once a round has
# changed cells near the pin: the partition of release 2.1 stopped so at a scan input in its second
# round. The nets on each named pin's cell then lose their wires as
# well and the router runs again, at most three times in all.
# A run that ends with violations left in its report is treated the same way: the nets named in
# them lose their wires and the router runs again.
proc route_repair_violations {block report} {
  if {![file exists $report]} {
    error "route_repair: the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name in {VDD VSS}} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  return $nets
}

proc route_repair_detailed {block detail_args} {
  set report [lindex $detail_args [expr {[lsearch $detail_args -output_drc] + 1}]]
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$detail_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      set nets [route_repair_violations $block $report]
      if {[dict size $nets] == 0} {
        return
      }
      if {$attempt >= 3} {
        error "route_repair: [dict size $nets] nets still have routing violations after [expr {$attempt + 1}] runs of the router"
      }
      dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "route_repair: violations left on [join [lsort [dict keys $nets]] {, }], routed again"
      continue
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $output]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    set nets {}
    set names {}
    foreach {match pin} $pins {
      lappend names $pin
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "route_repair: DRT-1231 names $pin, which is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route_repair: DRT-1231 at [join [lsort -unique $names] {, }]; [dict size $nets] nets on those cells routed again"
  }
}

set extracted 0
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [extract_and_report 5_4_route_repair_$round] setup hold slew cap
  set extracted 1
  if {$setup >= $setup_aim && $hold >= $hold_aim && $slew == 0 && $cap == 0} {
    puts "route_repair: aims met before round $round"
    break
  }
  set extracted 0

  # repair
  remove_fillers
  set before [net_terminals $block]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin [expr {$setup_aim + 5}] -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
