# The tree builder's clusters along the thin spine reach up to 190 um, well past the diameter it is
# given, and the far registers of such a leaf miss the clock slew limit. Each leaf is cut into runs
# of registers at most CLOCK_LEAF_SPAN_UM across, and every run but the driver's own gets a copy of
# the leaf buffer, fed from the same parent net and placed at the run's centre.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set span [expr {round($::env(CLOCK_LEAF_SPAN_UM) * $microns)}]

# runs follow the leaf's longer side, along the spine or up a channel
proc leaf_runs {sinks span} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set axis 1
  if {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]} {
    set axis 2
  }
  set runs {}
  set run {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $run] && [lindex $sink $axis] - [lindex $run 0 $axis] > $span} {
      lappend runs $run
      set run {}
    }
    lappend run $sink
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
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
set widest 0
foreach {net driver} $leaves {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set runs [leaf_runs $sinks $span]
  if {[llength $runs] < 2} {
    continue
  }

  # the run nearest the buffer keeps it
  lassign [$driver getLocation] driver_x driver_y
  set nearest 0
  set best -1
  set index 0
  foreach run $runs {
    set centre_x [expr {([lindex $run 0 1] + [lindex $run end 1]) / 2}]
    set centre_y [expr {([lindex $run 0 2] + [lindex $run end 2]) / 2}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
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
      set sum_x 0
      set sum_y 0
      foreach sink $run {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $leaf
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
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
# slew). Each run of such registers more than CLOCK_LEAF_SPAN_UM from the net's driver gets a leaf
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
    set sum_x 0
    set sum_y 0
    foreach sink $run {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $buffer setPlacementStatus PLACED
    incr strays [llength $run]
    incr index
  }
}
puts [format "Clock leaves: %d stray registers moved to leaf buffers of their own" $strays]

# widest leaf left
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set widest [expr {max($widest, [lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  }
}
puts [format "Clock leaves: %d leaf buffers added, widest leaf now %.1f um" $added \
  [expr {double($widest) / $microns}]]
