# usage: ODB=FILE.odb SPEF=SS.spef FLOW_HOME=DIR [OUT=FILE.odb] openroad -no_init -no_splash -exit scripts/clock_tree/vt_balance.tcl
# A trial on a routed and extracted partition: each register gate's group is moved towards the
# ungated registers' mean at the slow corner by swapping the cells below the gate (leaves, middle
# buffers, delay stages) and the gate itself between the threshold-voltage flavours of the same
# cell. The flavours share footprint and pins, so no wire changes and the extraction stays valid.
# Prints the skew before and after; with OUT, writes the database.

proc fail {message} {
  puts "vt_balance: FAIL: $message"
  exit 1
}

foreach name {ODB SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] .. ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_[format $group $flavour SS]
    if {![file readable $lib]} {
      fail "cannot read $lib"
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
read_sdc $project/constraints/rlc_window.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
unset_timing_derate
set block [ord::get_db_block]
set db [ord::get_db]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins by gate, and each gate's cells below it
proc groups {} {
  set groups {}
  set ungated {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $inst
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]} break
      set net [[$inst findITerm A] getNet]
    }
    if {$gate eq ""} {
      lappend ungated [arrival $pin]
    } else {
      dict lappend groups $gate [arrival $pin]
    }
  }
  return [list $groups $ungated]
}

proc below {gate} {
  set cells {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend cells $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $cells
}

# the clock pins of the registers below a gate
proc group_arrivals {gate} {
  set values {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend values [arrival [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  return $values
}

proc skew {groups ungated} {
  set all $ungated
  dict for {gate arrivals} $groups {
    lappend all {*}$arrivals
  }
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# the flavour one step faster or slower, or "" where there is none
proc flavour {master step} {
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem current]} {
    return ""
  }
  set index [expr {[lsearch $order $current] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

lassign [groups] groups ungated
lassign [skew $groups $ungated] low high
puts [format "vt_balance: before, ungated mean %.1f ps, registers %.1f to %.1f ps, skew %.1f ps" \
  [mean $ungated] $low $high [expr {$high - $low}]]

set swaps 0
for {set round 0} {$round < 4} {incr round} {
  set target [mean $ungated]
  set changed 0
  dict for {gate arrivals} $groups {
    set error [expr {[mean $arrivals] - $target}]
    if {abs($error) <= 3.0} continue
    # late groups take faster cells, early ones slower, one level at a time from the registers up
    set step [expr {$error > 0 ? 1 : -1}]
    set cells [below $gate]
    set candidates [concat [lreverse $cells] [list $gate]]
    foreach cell $candidates {
      set old [[$cell getMaster] getName]
      set new [flavour $old $step]
      if {$new eq ""} continue
      set master [$db findMaster $new]
      if {$master eq "NULL"} continue
      $cell swapMaster $master
      set trial_error [expr {[mean [group_arrivals $gate]] - $target}]
      if {abs($trial_error) < abs($error)} {
        set error $trial_error
        incr swaps
        set changed 1
        if {abs($error) <= 3.0} break
      } else {
        $cell swapMaster [$db findMaster $old]
      }
    }
  }
  lassign [groups] groups ungated
  lassign [skew $groups $ungated] low high
  puts [format "vt_balance: round %d, %d swaps in all, registers %.1f to %.1f ps, skew %.1f ps" \
    $round $swaps $low $high [expr {$high - $low}]]
  if {!$changed} break
}
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  write_db $::env(OUT)
}
