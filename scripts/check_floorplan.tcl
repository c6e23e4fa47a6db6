# placed before the tree, so the window sits 4 to 8 points under the 54% routed target
set utilization_low 46.0
set utilization_high 58.0
set chain_count 8
set top_routing_layer M6
set routing_layers {M1 M2 M3 M4 M5 M6}

set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0.0, double($x2) - $x1) * max(0.0, double($y2) - $y1)}]
}

proc intersection {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc grow {box amount} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# Loads reached from a net through buffers and inverters, each as {object pin inversions}.
proc loads_through_repeaters {net {inversions 0} {depth 0}} {
  set found {}
  if {$depth > 64} {
    error "repeater chain deeper than 64 on [$net getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm port $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [expr {$inversions + [is_inverter $inst]}]
          lappend found {*}[loads_through_repeaters [$output getNet] $next [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName] $inversions]
    }
  }
  return $found
}

# inputs
if {![info exists ::env(FLOORPLAN_DB)] || ![info exists ::env(FLOORPLAN_CONFIG)]} {
  report inputs 0 "FLOORPLAN_DB and FLOORPLAN_CONFIG must name the placed database and the flow settings"
  finish
}
set database $::env(FLOORPLAN_DB)
set config_file $::env(FLOORPLAN_CONFIG)
foreach file [list $database $config_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    report inputs 0 "$file is missing or empty"
    finish
  }
}

set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

if {[catch {read_db $database} message]} {
  report inputs 0 "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report inputs 0 "$database holds no design"
  finish
}
set dbu [$block getDefUnits]
report inputs 1 "[$block getName] from $database, settings from $config_file"

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
set die_middle [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

if {![dict exists $settings MACRO_PLACE_HALO]} {
  report halos 0 "MACRO_PLACE_HALO is not in $config_file"
  finish
}
set halo [expr {round([lindex [dict get $settings MACRO_PLACE_HALO] 0] * $dbu)}]

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report placement [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# utilization of the core less the macros and their halos
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [area [box [$inst getBBox]]]}]
}
set keepouts [lmap inst $macros { intersection [grow [box [$inst getBBox]] $halo] $core }]
set blocked 0.0
foreach keepout $keepouts {
  set blocked [expr {$blocked + [area $keepout]}]
}
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
    set blocked [expr {$blocked - [area [intersection [lindex $keepouts $i] [lindex $keepouts $j]]]}]
  }
}
set free [expr {[area $core] - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
report utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less %d macros with halos; allowed %.0f%% to %.0f%%)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [llength $macros] \
    $utilization_low $utilization_high]

# keep-outs: no row and no cell inside a macro's halo
set intruders {}
foreach inst $macros keepout $keepouts {
  set inner [grow $keepout -1]
  foreach row [$block getRows] {
    if {[area [intersection [box [$row getBBox]] $inner]] > 0} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
  foreach cell $cells {
    if {[area [intersection [box [$cell getBBox]] $inner]] > 0} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
report halos [expr {[llength $macros] > 0 && [llength $intruders] == 0}] \
  "[llength $macros] macros with [expr {double($halo) / $dbu}] um halos, [llength $intruders] intrusions\
  [lrange $intruders 0 4]"

# signal pins on the spine edge
set off_edge {}
set signal_pins 0
set clock_offset ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set boxes [lmap bpin [$bterm getBPins] { box [lindex [$bpin getBoxes] 0] }]
  if {![llength $boxes] || [[lindex [$bterm getBPins] 0] getPlacementStatus] in {NONE UNPLACED SUGGESTED}} {
    lappend off_edge "[$bterm getName] (unplaced)"
    continue
  }
  foreach pin $boxes {
    lassign $pin x1 y1 x2 y2
    if {$y2 != [lindex $die 3] || $x1 < [lindex $die 0] || $x2 > [lindex $die 2]} {
      lappend off_edge [$bterm getName]
    }
  }
  if {[$bterm getName] eq "clk"} {
    set clock_offset [expr {abs(([lindex $pin 0] + [lindex $pin 2]) / 2.0 - $die_middle) / $dbu}]
  }
}
report pins [expr {$signal_pins > 0 && [llength $off_edge] == 0}] \
  "[expr {$signal_pins - [llength $off_edge]}] of $signal_pins signal pins on the north edge\
  [lrange $off_edge 0 4]"
report clock_pin [expr {$clock_offset ne "" && $clock_offset <= 1.0}] \
  "clk [expr {$clock_offset eq "" ? "not found" : [format "%.2f um from the middle of the edge" $clock_offset]}]"

# macro columns and pin edges
set wrong {}
set columns {west 0 east 0}
foreach inst $macros {
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2.0}]
  set side [expr {$middle < $die_middle ? "west" : "east"}]
  set expected [expr {$side eq "west" ? "MY" : "R0"}]
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    dict incr columns $side
  }
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] is [$inst getOrient]"
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getMPins] ne ""} {
      set pin [box [$iterm getBBox]]
      set sum [expr {$sum + ([lindex $pin 0] + [lindex $pin 2]) / 2.0}]
      incr count
    }
  }
  if {$count == 0 || ($sum / $count - $middle) * ($die_middle - $middle) <= 0} {
    lappend wrong "[$inst getName] pins face away from the centre"
  }
}
report macros [expr {[dict get $columns west] == 4 && [dict get $columns east] == 4 && [llength $wrong] == 0}] \
  "banks west [dict get $columns west] (MY), east [dict get $columns east] (R0), [llength $wrong] wrong\
  [lrange $wrong 0 4]"

# routing layers in the flow settings
set layer_faults {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    lappend layer_faults "$name missing"
  } elseif {[dict get $settings $name] ni $routing_layers} {
    lappend layer_faults "$name = [dict get $settings $name]"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne $top_routing_layer} {
  lappend layer_faults "MAX_ROUTING_LAYER is not $top_routing_layer"
}
report routing_layers [expr {[llength $layer_faults] == 0}] \
  "signals and clocks within [lindex $routing_layers 0] to [lindex $routing_layers end] [join $layer_faults {, }]"

# scan chains from scan_in to scan_out
set on_chain {}
set chain_faults {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no connected scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  while {1} {
    set next {}
    foreach load [loads_through_repeaters $net] {
      lassign $load object pin
      if {$pin eq "SI"
          || ($pin eq "port" && [string match scan_out* [$object getName]])
          || ($pin eq "D" && [string match DLL* [[$object getMaster] getName]])} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index splits or stops after $length flops ([llength $next] next stages)"
      break
    }
    lassign [lindex $next 0] object pin through
    incr inversions $through
    if {$pin eq "port"} {
      if {$object ne $scan_out} {
        lappend chain_faults "chain $index ends on [$object getName]"
      } elseif {$inversions % 2} {
        lappend chain_faults "chain $index inverts"
      }
      break
    }
    if {$pin eq "D"} {
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend chain_faults "chain $index meets [$object getName] a second time"
      break
    }
    dict set on_chain [$object getName] $index
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index stops at [$object getName]"
      break
    }
  }
  lappend lengths $length
}

set plain 0
set missed 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master] && ![dict exists $on_chain [$inst getName]]} {
    incr missed
  }
}
report scan_chains [expr {[llength $chain_faults] == 0 && $plain == 0 && $missed == 0}] \
  "[llength $lengths] chains of [join $lengths /] flops, $missed scan flops and $plain plain flops off every chain\
  [lrange $chain_faults 0 4]"

# scan enable on every scan flop and clock gate
set enable_pins {}
set scan_enable [$block findBTerm scan_en]
if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
  foreach load [loads_through_repeaters [$scan_enable getNet]] {
    lassign $load object pin through
    if {$pin eq "SE" && $through % 2 == 0} {
      dict set enable_pins [$object getName] 1
    }
  }
}
set unreached {}
set enabled 0
foreach inst $cells {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    if {[dict exists $enable_pins [$inst getName]]} {
      incr enabled
    } else {
      lappend unreached [$inst getName]
    }
  }
}
report scan_enable [expr {$enabled > 0 && [llength $unreached] == 0}] \
  "$enabled scan flops and clock gates on scan_en, [llength $unreached] not [lrange $unreached 0 4]"

finish
