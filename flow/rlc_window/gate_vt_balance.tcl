# Balance of the register clock gates' groups by threshold-voltage flavour, on a routed and
# extracted partition. Sourced by the route repair (ROUTE_REPAIR_BALANCE_TCL) and by the trial
# script scripts/clock_tree/vt_balance.tcl; defines procedures only.
#
# Each gate's registers are moved towards the ungated registers' mean arrival by swapping the cells
# below the gate (leaves, middle buffers, delay stages) and the gate itself between the R, L and SL
# flavours of the same cell. The flavours share footprint and pins, so no wire changes and the
# extraction stays valid. Arrivals are the late (slow-corner) rise arrivals at the registers' clock
# pins, as the clock skew script reads them; the macros' clock pins are not moved.

namespace eval gate_vt_balance {
  # a group within this of the ungated mean is left as it is
  variable tolerance_ps 3.0
  variable rounds 4
}

proc gate_vt_balance::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "gate_vt_balance: no clock arrives at [get_full_name $pin]"
  }
  return $value
}

proc gate_vt_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the registers' clock arrivals by gate, and the ungated registers' arrivals
proc gate_vt_balance::groups {} {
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
  if {[llength $ungated] == 0} {
    error "gate_vt_balance: no ungated register found"
  }
  return [list $groups $ungated]
}

# the buffers below a gate, from the gate down
proc gate_vt_balance::below {gate} {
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

# the clock arrivals at the registers below a gate
proc gate_vt_balance::group_arrivals {gate} {
  set values {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match *_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend values [arrival [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  return $values
}

proc gate_vt_balance::spread {groups ungated} {
  set all $ungated
  dict for {gate arrivals} $groups {
    lappend all {*}$arrivals
  }
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# the flavour one step faster (1) or slower (-1), or "" where there is none
proc gate_vt_balance::flavour {master step} {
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

# Runs the balance; returns the number of swaps. Late groups take faster cells and early ones
# slower, one cell at a time from the registers up, and a swap that does not bring the group's mean
# nearer the ungated mean is undone.
proc gate_vt_balance::run {{label ""}} {
  variable tolerance_ps
  variable rounds
  set db [ord::get_db]
  lassign [groups] groups ungated
  lassign [spread $groups $ungated] low high
  puts [format "gate_vt_balance%s: before, ungated mean %.1f ps, registers %.1f to %.1f ps, skew %.1f ps" \
    $label [mean $ungated] $low $high [expr {$high - $low}]]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set target [mean $ungated]
    set changed 0
    dict for {gate arrivals} $groups {
      set error [expr {[mean $arrivals] - $target}]
      if {abs($error) <= $tolerance_ps} continue
      set step [expr {$error > 0 ? 1 : -1}]
      set candidates [concat [lreverse [below $gate]] [list $gate]]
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
          if {abs($error) <= $tolerance_ps} break
        } else {
          $cell swapMaster [$db findMaster $old]
        }
      }
    }
    lassign [groups] groups ungated
    lassign [spread $groups $ungated] low high
    puts [format "gate_vt_balance%s: round %d, %d swaps in all, registers %.1f to %.1f ps, skew %.1f ps" \
      $label $round $swaps $low $high [expr {$high - $low}]]
    if {!$changed} break
  }
  return $swaps
}
