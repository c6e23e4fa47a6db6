# The tree builder's clusters along the thin spine reach up to 190 um, well past the diameter it is
# given, and the far registers of such a leaf miss the clock slew limit. Each leaf is cut into runs
# of registers no wider than CTS_CLUSTER_DIAMETER on either axis, and every run but the driver's
# own gets a copy of the leaf buffer, fed from the same parent net.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set span [expr {round($::env(CTS_CLUSTER_DIAMETER) * $microns)}]

# Runs are cut in equal slices along the leaf's longer side, along the spine or up a channel, and
# then across it.
proc slices {sinks axis span} {
  set sorted [lsort -integer -index $axis $sinks]
  set low [lindex $sorted 0 $axis]
  set extent [expr {[lindex $sorted end $axis] - $low}]
  set count [expr {max(1, ($extent + $span - 1) / $span)}]
  set runs {}
  set run {}
  set slice 0
  foreach sink $sorted {
    set index [expr {min($count - 1, ([lindex $sink $axis] - $low) * $count / max(1, $extent))}]
    if {$index != $slice && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set slice $index
    lappend run $sink
  }
  lappend runs $run
  return $runs
}

proc leaf_runs {sinks span} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set along 1
  set across 2
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set along 2
    set across 1
  }
  set runs {}
  foreach slice [slices $sinks $along $span] {
    lappend runs {*}[slices $slice $across $span]
  }
  return $runs
}

# the middle of a run's bounding box, which is nearest its farthest register
proc run_centre {run} {
  set xs [lsort -integer [lmap sink $run { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $run { lindex $sink 2 }]]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match clkbuf_leaf_* [$driver getName]]} {
    lappend leaves $net $driver
  }
}
if {![llength $leaves]} {
  error "clock_leaves: no leaf buffers of the tree found"
}

set added 0
set moved 0
foreach {net driver} $leaves {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set runs [leaf_runs $sinks $span]

  # The run nearest the buffer keeps it, and the buffer moves to the run's centre. The tree builder
  # had left one leaf buffer 9 um past the end of its registers, and its farthest register read
  # 52.7 ps of clock slew at TT.
  lassign [$driver getLocation] driver_x driver_y
  set nearest 0
  set best -1
  set index 0
  foreach run $runs {
    lassign [run_centre $run] centre_x centre_y
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  lassign [run_centre [lindex $runs $nearest]] centre_x centre_y
  if {$centre_x != $driver_x || $centre_y != $driver_y} {
    $driver setLocation $centre_x $centre_y
    $driver setPlacementStatus PLACED
    incr moved
  }

  set parent [[$driver findITerm A] getNet]
  set index 0
  foreach run $runs {
    if {$index != $nearest} {
      set name "[$driver getName]_split$index"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set leaf [odb::dbNet_create $block "[$net getName]_split$index"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $leaf
      foreach sink $run {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation {*}[run_centre $run]
      $buffer setPlacementStatus PLACED
      incr added
    }
    incr index
  }
}

# stray registers
#
# The tree builder can hang a register that the placer left far from its group straight on a branch
# above the leaves (a port register beside its pin, 135 um from the branch buffer, read 378 ps of
# slew). Each run of such registers more than CTS_CLUSTER_DIAMETER from the net's driver gets a leaf
# buffer of its own on that net, placed at the run's centre.

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master] ||
                [string match {ICG*} $master] || [string match {DLL*} $master]}]
}

set leaf_master [[lindex $leaves 1] getMaster]
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [string match clkbuf_leaf_* [$driver getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $span} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    continue
  }
  set index 0
  foreach run [leaf_runs $far $span] {
    set name "[$driver getName]_stray$index"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block "[$net getName]_stray$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach sink $run {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation {*}[run_centre $run]
    $buffer setPlacementStatus PLACED
    incr strays [llength $run]
    incr index
  }
}
puts [format "Clock leaves: %d stray registers moved to leaf buffers of their own" $strays]

# widest leaf left, and its buffer's farthest register
set widest 0
set farthest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend sinks [[$iterm getInst] getLocation]
    }
  }
  if {$driver eq "NULL" || ![llength $sinks]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set widest [expr {max($widest, [lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  foreach sink $sinks {
    lassign $sink x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
}
puts [format "Clock leaves: %d leaf buffers added and %d moved, widest leaf now %.1f um, farthest register %.1f um from its buffer" \
  $added $moved [expr {double($widest) / $microns}] [expr {double($farthest) / $microns}]]
