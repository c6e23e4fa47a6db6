source [file dirname [info script]]/session.tcl

set handoff $::env(HANDOFF)
set readback $::env(HANDOFF_WORK)/readback
set levels {rlc_window lectoure_rlc}
set corners {slow fast typical}

read_handoff_lefs [lmap level $levels { string cat $handoff/$level/$level.lef }]
read_handoff_libraries $corners [lmap level $levels { string cat $handoff/$level/${level}_@corner@.lib }]

# one unconnected copy of each level
set shell $readback/abstracts.v
set output [open $shell w]
puts $output "module handoff_abstracts ();"
foreach level $levels {
  puts $output "  $level u_$level ();"
}
puts $output "endmodule"
close $output
read_verilog $shell
link_design handoff_abstracts
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "the one-instance netlist does not link"
}

set record [open $readback/abstracts.txt w]
foreach level $levels {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "$level.lef defines no block $level"
  }
  if {[[$block findInst u_$level] getMaster] ne $master} {
    error "u_$level is not linked to the LEF of $level"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]

  # signal pins by edge, supply pins by name
  set edges {north 0 south 0 east 0 west 0}
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    lappend signals [$mterm getName]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[$box yMax] == $height} {
      dict incr edges north
    } elseif {[$box yMin] == 0} {
      dict incr edges south
    } elseif {[$box xMax] == $width} {
      dict incr edges east
    } elseif {[$box xMin] == 0} {
      dict incr edges west
    } else {
      error "$level.lef: pin [$mterm getName] lies inside the outline"
    }
  }
  if {[llength $supplies] == 0} {
    error "$level.lef has no supply pin"
  }

  set layers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  set layers [lsort -dictionary $layers]

  set ports_file $readback/$level.ports
  if {![file exists $ports_file]} {
    error "no port list of $level.v, which its own read-back writes"
  }
  set input [open $ports_file]
  set ports [lsort [split [string trim [read $input]] "\n"]]
  close $input
  set pins [lsort $signals]
  if {$pins ne [lsort [lmap port $ports { expr {$port in $supplies ? [continue] : $port} }]]} {
    error "$level.lef and $level.v differ in their pins"
  }
  puts $record [format "%s/%s.lef\tblock %.3f x %.3f um linked to a one-instance netlist, %d signal pins (%s), supply pins %s, obstructions on %s; pins equal the ports of %s.v" \
    $level $level [expr {double($width) / $microns}] [expr {double($height) / $microns}] [llength $pins] \
    [join [lmap {edge count} $edges { string cat "$edge $count" }] ", "] [join $supplies " "] \
    [join $layers " "] $level]

  foreach corner $corners {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      error "${level}_$corner.lib defines no cell $level"
    }
    # the model lists the supplies as plain input pins
    set bits {}
    set supply_inputs {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
      if {[$pin is_bus] || [$pin is_pwr_gnd]} {
        continue
      }
      if {[get_name $pin] in $supplies} {
        lappend supply_inputs [get_name $pin]
      } else {
        lappend bits [get_name $pin]
      }
    }
    if {[lsort $bits] ne $pins} {
      error "${level}_$corner.lib and $level.lef differ in their pins"
    }
    set note ""
    if {[llength $supply_inputs]} {
      set note ", supplies [join $supply_inputs { }] given as input pins without arcs"
    }
    puts $record "$level/${level}_$corner.lib\tread into the $corner corner with the one-instance netlist linked, [llength $bits] signal pins equal to the LEF$note"
  }
}
close $record
puts "abstracts: both levels read back"
