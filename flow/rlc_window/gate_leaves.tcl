# The registers behind one register clock gate are spread over up to 50 um, and the tree that the
# tree builder grows below each gate has long wires and a wide spread of arrivals. Each gate here
# drives one leaf buffer for every group of nearby registers instead, through a level of middle
# buffers where the leaves are many, and each leaf drives its group directly. The buffers sit
# behind the gate, so they switch only while it is open, and the gate stands at the centre of the
# buffers that it drives. The tree builder then balances the gates' own clock pins, and
# gate_delay.tcl sets each gate's arrival after the tree.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_cell BUFx6f_ASAP7_75t_L
set microns [$block getDbUnitsPerMicron]

# A group's load is limited rather than its register count, about 24 ps of edge into 10 fF at the
# typical corner. Wire is counted along a spanning tree through the registers and the driver, at the
# 0.18 fF per um that global routing gave for these nets.
set load_limit 10.0
if {[info exists ::env(GATE_LEAF_LOAD)] && $::env(GATE_LEAF_LOAD) ne ""} {
  set load_limit $::env(GATE_LEAF_LOAD)
}
set wire_capacitance [expr {0.18 / $microns}]

proc clone_pin_capacitance {master {pin CLK}} {
  global clone_pin_capacitances
  if {![info exists clone_pin_capacitances($master/$pin)]} {
    set pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $pins] == 0} {
      error "gate_leaves: no Liberty pin $pin for $master"
    }
    set clone_pin_capacitances($master/$pin) [get_property [lindex $pins 0] capacitance]
  }
  return $clone_pin_capacitances($master/$pin)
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

# pin load plus the wire of a spanning tree through the registers and their driver at their centre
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
# either side, so that the groups of one gate carry nearly equal loads.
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
      error "gate_leaves: [$inst getName] drives [$load getName]/[[$iterm getMTerm] getName], not a register clock pin"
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
  error "gate_leaves: no register clock gate found"
}

# Clusters of sinks whose load, pins and wire, stays within a limit: parts of equal count are sized
# first on the pins alone and then on the wire of those parts, and a part still over the limit is
# halved until it fits.
proc leaf_clusters {sinks limit wire_capacitance} {
  set pins 0.0
  foreach sink $sinks {
    set pins [expr {$pins + [lindex $sink 3]}]
  }
  set parts [expr {max(1, int(ceil($pins / $limit)))}]
  set total 0.0
  foreach cluster [clone_split $sinks $parts] {
    set total [expr {$total + [clone_load $cluster $wire_capacitance]}]
  }
  set parts [expr {max($parts, int(ceil($total / $limit)))}]
  set pending [clone_split $sinks $parts]
  set clusters {}
  while {[llength $pending]} {
    set pending [lassign $pending cluster]
    if {[llength $cluster] > 1 && [clone_load $cluster $wire_capacitance] > $limit} {
      lappend pending {*}[clone_split $cluster 2]
    } else {
      lappend clusters $cluster
    }
  }
  return $clusters
}

# One buffer for each cluster, at its centre, driving the cluster's pins. The buffers' inputs are
# returned as the sinks of the level above.
proc leaf_level {clusters source level block db leaf_cell} {
  set name [$source getName]
  set sinks {}
  set index 0
  foreach cluster $clusters {
    # instances and nets share one name space in the netlist, so the buffer's name differs
    set buffer [odb::dbInst_create $block [$db findMaster $leaf_cell] "${name}_${level}buf$index"]
    if {$buffer eq "NULL"} {
      error "gate_leaves: cannot create ${name}_${level}buf$index"
    }
    set net [odb::dbNet_create $block "${name}_${level}$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [clone_centre $cluster] x y
    $buffer setLocation [expr {int($x) - [[$buffer getMaster] getWidth] / 2}] \
      [expr {int($y) - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend sinks [list [$buffer findITerm A] $x $y [clone_pin_capacitance $leaf_cell A]]
    incr index
  }
  return $sinks
}

# the clock nets that a level drives
proc leaf_nets {sinks} {
  set nets {}
  foreach sink $sinks {
    lappend nets [[[[lindex $sink 0] getInst] findITerm Y] getNet]
  }
  return $nets
}

# Every gate drives its registers through one level of leaf buffers, so that each gate adds at
# least the same stages. Where its leaves would load the gate over the leaf limit, a level of
# stronger middle buffers, each with up to the middle limit of leaves, stands between.
set mid_cell BUFx12f_ASAP7_75t_L
set mid_limit 20.0
set strong_gate ""
if {[info exists ::env(GATE_STRONG_CELL)]} {
  set strong_gate $::env(GATE_STRONG_CELL)
}
if {[info exists ::env(GATE_MID_LOAD)] && $::env(GATE_MID_LOAD) ne ""} {
  set mid_limit $::env(GATE_MID_LOAD)
}
set added 0
set leaves {}
foreach entry $gates {
  lassign $entry gate sinks
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set clusters [leaf_clusters $sinks $load_limit $wire_capacitance]
  set level_sinks [leaf_level $clusters $output leaf $block $db $leaf_cell]
  lappend leaves {*}[leaf_nets $level_sinks]
  incr added [llength $level_sinks]
  set loads [llength $clusters]
  if {[llength $level_sinks] > 1 && [clone_load $level_sinks $wire_capacitance] > $load_limit} {
    set clusters [leaf_clusters $level_sinks $mid_limit $wire_capacitance]
    if {[llength $clusters] < [llength $level_sinks]} {
      set level_sinks [leaf_level $clusters $output mid $block $db $mid_cell]
      lappend leaves {*}[leaf_nets $level_sinks]
      incr added [llength $level_sinks]
      lappend loads [llength $clusters]
      # the wire to the middle buffers gives the gate's own edge about 59 ps at the slow corner,
      # against 38 ps for the stronger gate of the same function
      if {$strong_gate ne ""} {
        set master [$db findMaster $strong_gate]
        if {$master eq "NULL" || ![$gate swapMaster $master]} {
          error "gate_leaves: cannot make $name a $strong_gate"
        }
      }
    }
  }
  lassign [clone_centre $level_sinks] x y
  $gate setLocation [expr {int($x) - [[$gate getMaster] getWidth] / 2}] \
    [expr {int($y) - [[$gate getMaster] getHeight] / 2}]
  lappend leaves $output
  puts "gate_leaves: $name ([[$gate getMaster] getName]), [llength $sinks] registers, buffers by level from the registers: $loads, gate load [format %.1f [clone_load $level_sinks $wire_capacitance]] fF"
}

# The tree builder would still grow a tree below each gate and buffer. Their nets are handed to it
# as nets to skip through the command underneath set_cts_config, whose own -skip_nets loop does not
# run in this build of the tool.
foreach net $leaves {
  cts::set_skip_clock_nets $net
}
puts "gate_leaves: [llength $gates] register clock gates, $added buffers below them, [llength $leaves] clock nets left out of the tree"
