# usage: INPUT=FILE.odb CONFIG=flow/lectoure_rlc/config.mk openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

set failures 0
set passes 0

proc fail {message} {
  puts "check_top_floorplan: FAIL: $message"
  exit 1
}

proc check {condition message} {
  global failures passes
  if {[uplevel 1 [list expr $condition]]} {
    incr passes
  } else {
    puts "check_top_floorplan: FAIL: $message"
    incr failures
  }
}

foreach variable {INPUT CONFIG} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(INPUT) $::env(CONFIG)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# flow settings, from the lines 'export NAME = VALUE' of the configuration
set channel [open $::env(CONFIG)]
set settings {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {CHANNEL_WIDTH SPINE_HEIGHT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAIN_COUNT BUMP_PAD} {
  if {![dict exists $settings $name]} {
    fail "$::env(CONFIG) does not set $name"
  }
}
check {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "signals must stay on M7 and below, the flow allows [dict get $settings MAX_ROUTING_LAYER]"
check {[dict get $settings CHANNEL_WIDTH] <= 12} "the channel setting [dict get $settings CHANNEL_WIDTH] um is wider than 12 um"
set chain_count [dict get $settings SCAN_CHAIN_COUNT]

read_db $::env(INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(INPUT) holds no block"
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# die, a 2:1 rectangle
check {abs([$die dx] - 2 * [$die dy]) <= 0.005 * [$die dx]} "die is [um [$die dx]] x [um [$die dy]] um, not a 2:1 rectangle"
set middle [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2}]

# partitions: bearers 0 to 3 south in R0, 4 to 7 north in MX, column = bearer mod 4 from west to east
set site [[lindex [$block getRows] 0] getSite]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_offset [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlc_window"} {
    continue
  }
  if {![regexp {^u_bearer([0-7])$} [$inst getName] -> bearer]} {
    fail "rlc_window instance [$inst getName] is not one of u_bearer0 to u_bearer7"
  }
  dict set partitions $bearer $inst
}
if {[dict size $partitions] != 8} {
  fail "found [dict size $partitions] partitions, expected 8"
}
dict for {bearer inst} $partitions {
  set box [$inst getBBox]
  check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "[$inst getName] is [$inst getPlacementStatus], not fixed"
  set orientation [expr {$bearer < 4 ? "R0" : "MX"}]
  check {[$inst getOrient] eq $orientation} "[$inst getName] is [$inst getOrient], expected $orientation with its pins facing the spine"
  check {([$box yMin] - [$core yMin]) % [$site getHeight] == 0} "[$inst getName] at y [um [$box yMin]] is off the row grid"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin xMin] + [$pin xMax]) / 2 - $track_offset) % $track_pitch != 0} {
      incr off_track
    }
  }
  check {$off_track == 0} "[$inst getName] has $off_track signal pins off the M5 tracks"
  check {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} \
    "[$inst getName] lies outside the die"
}
set widest 0.0
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach left [lrange $row 0 2] right [lrange $row 1 3] {
    set left_box [[dict get $partitions $left] getBBox]
    set right_box [[dict get $partitions $right] getBBox]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    set widest [expr {max($widest, $gap)}]
    check {$gap > 0 && $gap <= 12.0} "channel between u_bearer$left and u_bearer$right is $gap um, expected above 0 and at most 12"
    check {[$left_box yMin] == [$right_box yMin]} "u_bearer$left and u_bearer$right are not in one row"
  }
}
foreach south {0 1 2 3} {
  set north [expr {$south + 4}]
  check {[[[dict get $partitions $south] getBBox] xMin] == [[[dict get $partitions $north] getBBox] xMin]} \
    "u_bearer$south and u_bearer$north do not share a column"
}
set spine_bottom [[[dict get $partitions 0] getBBox] yMax]
set spine_top [[[dict get $partitions 4] getBBox] yMin]
set spine [um [expr {$spine_top - $spine_bottom}]]
check {abs($spine - [dict get $settings SPINE_HEIGHT]) <= 0.3} "spine is $spine um high, the flow sets [dict get $settings SPINE_HEIGHT]"

# pins by interface: edge, and the span along it in um from the middle (west and east: within the spine)
set pin_rules {
  {^clk$}                                       top    -1 1
  {^status_}                                    top    -30 30
  {^(rst_n|ring_)}                              top    -50 50
  {^(pdu_|rel_)}                                left   spine spine
  {^retx_}                                      right  spine spine
  {^scan_}                                      bottom -20 20
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} || [$box dx] == 0} {
    check 0 "pin $name is not placed"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges top }
  if {[$box yMin] == [$die yMin]} { lappend edges bottom }
  if {[$box xMin] == [$die xMin]} { lappend edges left }
  if {[$box xMax] == [$die xMax]} { lappend edges right }
  set matched 0
  foreach {pattern edge from to} $pin_rules {
    if {![regexp $pattern $name]} {
      continue
    }
    set matched 1
    check {$edge in $edges} "pin $name is on edge '$edges', expected $edge"
    if {$from eq "spine"} {
      check {$y >= [um $spine_bottom] && $y <= [um $spine_top]} "pin $name at y $y is not beside the spine"
    } else {
      check {$x >= $middle + $from && $x <= $middle + $to} "pin $name at x $x is not within $from to $to um of the middle"
    }
    break
  }
  check $matched "pin $name belongs to no interface"
}

# power: the die-wide straps on M7, M8 and M9 for both supplies, and nothing of the top's grid below
# M7 over a partition, whose abstract obstructs M1 to M6
set partition_boxes [lmap inst [dict values $partitions] { $inst getBBox }]
set buried 0
set bump_edges {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "no $net_name net"
    continue
  }
  set spans {}
  set centres {M8 {} M9 {}}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M7 M8 M9}} {
        foreach box $partition_boxes {
          if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            incr buried
          }
        }
        continue
      }
      set along [expr {$layer eq "M8" ? [$wire getDX] : [$wire getDY]}]
      if {$layer eq "M8" && [$wire getDX] > [$wire getDY]} {
        dict lappend centres M8 [expr {([$wire yMin] + [$wire yMax]) / 2}]
      } elseif {$layer eq "M9" && [$wire getDY] > [$wire getDX]} {
        dict lappend centres M9 [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
      if {![dict exists $spans $layer] || [dict get $spans $layer] < $along} {
        dict set spans $layer $along
      }
    }
  }
  foreach layer {M7 M8 M9} {
    set full [expr {$layer eq "M8" ? [$die dx] : [$die dy]}]
    check {[dict exists $spans $layer] && [dict get $spans $layer] >= 0.95 * $full} "$net_name has no die-wide strap on $layer"
  }

  # Bumps: straps closer than half a pad are one bump's, whose pad is centred on them. Every pad lies
  # inside the die and covers as many straps as any other.
  set half_pad [expr {round([dict get $settings BUMP_PAD] * $dbu / 2.0)}]
  foreach layer {M8 M9} low [list [$die yMin] [$die xMin]] high [list [$die yMax] [$die xMax]] {
    set groups {}
    set group {}
    foreach centre [lsort -integer -unique [dict get $centres $layer]] {
      if {[llength $group] && $centre - [lindex $group end] > $half_pad} {
        lappend groups $group
        set group {}
      }
      lappend group $centre
    }
    lappend groups $group
    set sizes [lmap group $groups { llength $group }]
    check {[tcl::mathfunc::min {*}$sizes] == [tcl::mathfunc::max {*}$sizes]} \
      "$net_name bumps cover from [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] straps on $layer"
    foreach group $groups {
      set centre [expr {([lindex $group 0] + [lindex $group end]) / 2}]
      check {$centre - $half_pad >= $low && $centre + $half_pad <= $high} \
        "$net_name bump [expr {$layer eq "M8" ? "row at y" : "column at x"}] [um $centre] um has its pad past the die edge"
      lappend bump_edges [expr {$centre - $half_pad - $low}] [expr {$high - $centre - $half_pad}]
    }
  }
}

check {$buried == 0} "$buried supply wires below M7 lie over a partition"

# Scan chains: from scan_in[i] through buffers and inverters to the next scan input, which must be
# chain i of bearers 0 to 7, the top's flops and then scan_out[i].
proc next_stops {net} {
  set stops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq "rlc_window" && [string match scan_in* $pin]} {
        lappend stops [list partition $inst $pin]
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set stitched {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check 0 "scan_in\[$index\] is missing or drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set visited {}
  set flops 0
  set ended ""
  while {$ended eq ""} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set ended "chain $index branches or stops after [llength $visited] stages ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object pin
    switch $kind {
      port {
        set ended [expr {$object eq "scan_out\[$index\]" ? "ok" : "chain $index ends on $object"}]
      }
      partition {
        if {$pin ne "scan_in\[$index\]"} {
          set ended "chain $index enters [$object getName] at $pin"
          break
        }
        lappend visited [$object getName]
        set net [[$object findITerm "scan_out\[$index\]"] getNet]
      }
      flop {
        if {[dict exists $stitched [$object getName]]} {
          set ended "chain $index meets [$object getName] a second time"
          break
        }
        dict set stitched [$object getName] $index
        if {[lindex $visited end] ne "top"} {
          lappend visited top
        }
        incr flops
        set net [[$object findITerm QN] getNet]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      set ended "chain $index stops at an unconnected output"
    }
  }
  set expected {u_bearer0 u_bearer1 u_bearer2 u_bearer3 u_bearer4 u_bearer5 u_bearer6 u_bearer7 top}
  check {$ended eq "ok"} $ended
  check {$visited eq $expected} "chain $index runs through '$visited', expected '$expected'"
  lappend lengths $flops
}
set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr unstitched
  }
}
check {$unstitched == 0} "$unstitched scan flops are in no chain"

# utilization of the spine: standard cells placed in it over its rows, the halos left out
set row_area 0.0
set cell_area 0.0
set outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  } else {
    incr outside
  }
}
if {$row_area <= 0} {
  fail "the spine has no rows"
}

puts [format "FIGURE spine_height_um %.3f" $spine]
puts [format "FIGURE widest_channel_um %.3f" $widest]
puts [format "FIGURE spine_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts [format "FIGURE spine_cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
puts "FIGURE cells_outside_spine $outside"
if {[llength $bump_edges]} {
  puts [format "FIGURE bump_pad_edge_margin_um %.3f" [um [tcl::mathfunc::min {*}$bump_edges]]]
}
puts "FIGURE top_flops_per_chain [join $lengths ,]"
puts "check_top_floorplan: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
