# Incremental detailed routing on a routed database, shared by the stages that change cells after
# routing (route_repair.tcl, slew_swap.tcl); defines procedures only.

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

# the detailed router's arguments as the flow gives them, with a violation report of the stage's own
proc incremental_detail_args {report} {
  set detail_args [list -output_drc $::env(REPORTS_DIR)/$report -verbose 1]
  append_env_var detail_args dbProcessNode -db_process_node 1
  append_env_var detail_args OR_SEED -or_seed 1
  append_env_var detail_args OR_K -or_k 1
  append_env_var detail_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var detail_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  return $detail_args
}

# The incremental router can stop with DRT-1231 (a pin without an access point) once a round has
# changed cells near the pin: the partition of release 2.1 stopped so at a scan input in its second
# round. The nets on each named pin's cell then lose their wires as
# well and the router runs again, at most three times in all.
# A run that ends with violations left in its report is treated the same way: the nets named in
# them lose their wires and the router runs again. The incremental router can also leave the same
# violations on every run, against the rails and beside wires that it did not move: after the range
# queue change the partition kept 75 of them through two runs. A second run with violations left
# therefore routes every signal net again from its guides, as the routing stage did, and a third
# one stops the stage.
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
  set violation_runs 0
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
      incr violation_runs
      if {$violation_runs >= 3} {
        error "route_repair: [dict size $nets] nets still have routing violations after [expr {$attempt + 1}] runs of the router"
      }
      if {$violation_runs == 2} {
        set all 0
        foreach net [$block getNets] {
          if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr all
          }
        }
        puts "route_repair: violations left again on [dict size $nets] nets, all $all routed signal nets routed again"
        continue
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

