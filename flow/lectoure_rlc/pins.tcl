set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# the spine lies between the two partition rows
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlc_window"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
if {$spine_top <= $spine_bottom} {
  error "no spine found between the partition rows"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend port_names [$bterm getName]
  }
}

# Spreads the ports' bits evenly over the tracks between from and to (dbu along the edge), bus after
# bus in the order given, with a gap of group_gap tracks between buses.
proc spread {edge layer_name from to ports} {
  upvar block block dbu dbu die die tech tech port_names port_names placed placed
  set group_gap 8
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {top bottom} ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [expr {int(ceil(double($from - [lindex $tracks 0]) / $pitch))}]
  set last [expr {int(floor(double($to - [lindex $tracks 0]) / $pitch))}]

  set groups {}
  foreach port $ports {
    set bits [lsort -dictionary [lsearch -all -inline -regexp $port_names [format {^%s(\[\d+\])?$} $port]]]
    if {![llength $bits]} {
      error "port $port not found"
    }
    lappend groups $bits
  }
  set count [llength [concat {*}$groups]]
  set slots [expr {$count + $group_gap * ([llength $groups] - 1)}]
  set step [expr {($last - $first) / max(1, $slots - 1)}]
  if {$step < 1} {
    error "$count pins do not fit on the $edge edge between [expr {double($from) / $dbu}] and [expr {double($to) / $dbu}] um"
  }
  set step [expr {min($step, 2)}]
  set track [expr {($first + $last) / 2 - $step * ($slots - 1) / 2}]

  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4.0 * $pitch / $dbu}]
  set size [expr {$edge in {top bottom} ? [list $width $length] : [list $length $width]}]
  foreach bits $groups {
    foreach name $bits {
      set along [expr {double([lindex $tracks 0] + $track * $pitch) / $dbu}]
      switch $edge {
        top { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
        bottom { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
        left { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
        right { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      lappend placed $name
      incr track $step
    }
    incr track [expr {$step * $group_gap}]
  }
}

proc um {value} {
  upvar dbu dbu
  expr {round($value * $dbu)}
}

# north: clock over the centre channel, STATUS beside it, resets and ring to the west
set placed {}
spread top M5 [expr {$middle - [um 1]}] [expr {$middle + [um 1]}] {clk}
spread top M5 [expr {$middle - [um 20]}] [expr {$middle - [um 1]}] {status_tdata}
spread top M5 [expr {$middle + [um 1]}] [expr {$middle + [um 20]}] {status_tkeep status_tlast status_tdest status_tvalid status_tready}
spread top M5 [expr {$middle - [um 36]}] [expr {$middle - [um 21]}] \
  {rst_n ring_clk ring_rst_n ring_in ring_in_valid ring_in_sof ring_out ring_out_valid ring_out_sof}

# west and east ends of the spine
spread left M4 $spine_bottom $spine_top \
  {rel_ready rel_valid rel_data pdu_poll pdu_full pdu_ready pdu_valid pdu_data}
spread right M4 $spine_bottom $spine_top {retx_ready retx_valid retx_data}

# south
spread bottom M5 [expr {$middle - [um 8]}] [expr {$middle + [um 8]}] {scan_en scan_in scan_out}

set missing {}
foreach name $port_names {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "ports without a place: $missing"
}
puts "Placed [llength $placed] pins"
