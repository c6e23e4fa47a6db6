# The registers behind one register clock gate are spread over up to 50 um, and the tree that the
# tree builder grows below each gate has long wires and a wide spread of arrivals. Each gate is
# copied here once for every group of nearby registers, and each copy drives its group directly.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# A copy's load is limited rather than its register count, because the gate drives far less than a
# clock buffer and gives about 24 ps of edge into 10 fF at the typical corner. Wire is counted along
# a spanning tree through the registers and the copy, at the 0.18 fF per um that global routing
# gave for these nets.
set load_limit 10.0
if {[info exists ::env(GATE_CLONE_LOAD)] && $::env(GATE_CLONE_LOAD) ne ""} {
  set load_limit $::env(GATE_CLONE_LOAD)
}
set wire_capacitance [expr {0.18 / $microns}]

proc clone_pin_capacitance {master} {
  global clone_pin_capacitances
  if {![info exists clone_pin_capacitances($master)]} {
    set pins [get_lib_pins -quiet */$master/CLK]
    if {[llength $pins] == 0} {
      error "gate_clones: no Liberty clock pin for $master"
    }
    set clone_pin_capacitances($master) [get_property [lindex $pins 0] capacitance]
  }
  return $clone_pin_capacitances($master)
}

proc clone_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# pin load plus the wire of a spanning tree through the registers and the copy at their centre
proc clone_load {sinks wire_capacitance} {
  set points [list [clone_centre $sinks]]
  set load 0.0
  foreach sink $sinks {
    lappend points [lrange $sink 1 2]
    set load [expr {$load + [lindex $sink 3]}]
  }
  set count [llength $points]
  set distance [lrepeat $count 1e30]
  lset distance 0 0.0
  set joined [lrepeat $count 0]
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index] && ($next < 0 || [lindex $distance $index] < [lindex $distance $next])} {
        set next $index
      }
    }
    lset joined $next 1
    set length [expr {$length + [lindex $distance $next]}]
    lassign [lindex $points $next] x y
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $joined $index]} continue
      lassign [lindex $points $index] other_x other_y
      set span [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$span < [lindex $distance $index]} {
        lset distance $index $span
      }
    }
  }
  return [expr {$load + $wire_capacitance * $length}]
}

# Bisect across the longer side of the group, with the counts in proportion to the parts on
# either side, so that the copies of one gate carry nearly equal loads.
proc clone_split {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$parts / 2}]
  set count [expr {int(round([llength $sinks] * double($first) / $parts))}]
  return [concat [clone_split [lrange $sorted 0 $count-1] $first] \
                 [clone_split [lrange $sorted $count end] [expr {$parts - $first}]]]
}

# register gates and the clock pins behind them
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock]} {
      set sinks {}
      break
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* $master]} {
      error "gate_clones: [$inst getName] drives [$load getName]/[[$iterm getMTerm] getName], not a register clock pin"
    }
    set box [$load getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [clone_pin_capacitance $master]]
  }
  if {[llength $sinks]} {
    lappend gates [list $inst $sinks]
  }
}
if {[llength $gates] == 0} {
  error "gate_clones: no register clock gate found"
}

set added 0
set leaves {}
foreach entry $gates {
  lassign $entry gate sinks
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]

  # Parts of equal count are sized first on the pins alone and then on the wire of those parts.
  # A part still over the limit is halved until it fits.
  set pins 0.0
  foreach sink $sinks {
    set pins [expr {$pins + [lindex $sink 3]}]
  }
  set parts [expr {max(1, int(ceil($pins / $load_limit)))}]
  set total 0.0
  foreach cluster [clone_split $sinks $parts] {
    set total [expr {$total + [clone_load $cluster $wire_capacitance]}]
  }
  set parts [expr {max($parts, int(ceil($total / $load_limit)))}]
  set pending [clone_split $sinks $parts]
  set clusters {}
  while {[llength $pending]} {
    set pending [lassign $pending cluster]
    if {[llength $cluster] > 1 && [clone_load $cluster $wire_capacitance] > $load_limit} {
      lappend pending {*}[clone_split $cluster 2]
    } else {
      lappend clusters $cluster
    }
  }

  # the gate keeps the group nearest to it
  lassign [$gate getLocation] gate_x gate_y
  set kept 0
  set nearest -1
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [clone_centre [lindex $clusters $index]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set kept $index
    }
  }
  set clusters [linsert [lreplace $clusters $kept $kept] 0 [lindex $clusters $kept]]

  set copy 0
  set loads {}
  foreach cluster $clusters {
    if {$copy == 0} {
      set inst $gate
      set net $output
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "${name}_clone$copy"]
      if {$inst eq "NULL"} {
        error "gate_clones: cannot create ${name}_clone$copy"
      }
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$copy"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    lassign [clone_centre $cluster] x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] \
      [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend leaves $net
    lappend loads [format %.1f [clone_load $cluster $wire_capacitance]]
    incr copy
  }
  puts "gate_clones: $name, [llength $sinks] registers in [llength $clusters] groups of $loads fF"
}

# The tree builder would still grow a tree below each copy. Its nets are handed to it as nets to
# skip through the command underneath set_cts_config, whose own -skip_nets loop does not run in
# this build of the tool.
foreach net $leaves {
  cts::set_skip_clock_nets $net
}
puts "gate_clones: [llength $gates] register clock gates, $added copies added, [llength $leaves] clock nets left to the copies"
