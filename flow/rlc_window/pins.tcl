set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_length [expr {4.0 * $track_pitch / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]

# interfaces along the spine edge from west to east, with clk in the middle
set west_groups {
  {rel_ready rel_valid rel_data}
  {pdu_full pdu_poll pdu_ready pdu_valid pdu_data}
  {nack_ready nack_valid nack_data}
}
set east_groups {
  {rst_n tick}
  {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata}
  {scan_en scan_in scan_out}
  {retx_done retx_ready retx_valid retx_data}
}

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}

set placed {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_track [expr {round(double($middle - [lindex $tracks 0]) / $track_pitch)}]
place_pin -pin_name clk -layer M5 -location [list [expr {double([lindex $tracks $clock_track]) / $dbu}] $top] \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary
lappend placed clk

# Each half of the edge is filled evenly, with a gap of group_gap tracks between interfaces.
set group_gap 16
set corner_tracks [expr {round(2.0 * $::env(CORE_MARGIN) * $dbu / $track_pitch)}]
foreach side {west east} groups [list $west_groups $east_groups] {
  set side_pins {}
  foreach group $groups {
    set group_pins {}
    foreach port $group {
      set bits [lsearch -all -inline -regexp $port_names [format {^%s(\[\d+\])?$} $port]]
      lappend group_pins {*}[lsort -dictionary $bits]
    }
    lappend side_pins $group_pins
  }
  set pin_count [llength [concat {*}$side_pins]]

  if {$side eq "west"} {
    set first_track $corner_tracks
    set last_track [expr {$clock_track - $group_gap}]
  } else {
    set first_track [expr {$clock_track + $group_gap}]
    set last_track [expr {[llength $tracks] - 1 - $corner_tracks}]
  }
  set slots [expr {$pin_count + $group_gap * ([llength $side_pins] - 1)}]
  set step [expr {max(2, ($last_track - $first_track) / $slots)}]
  if {$first_track + $step * ($slots - 1) > $last_track} {
    error "$pin_count pins do not fit on the $side half of the spine edge"
  }

  set track $first_track
  foreach group_pins $side_pins {
    foreach name $group_pins {
      place_pin -pin_name $name -layer M5 -location [list [expr {double([lindex $tracks $track]) / $dbu}] $top] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      lappend placed $name
      incr track $step
    }
    incr track [expr {$step * $group_gap}]
  }
}

set missing {}
foreach name $port_names {
  if {$name ni $placed} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "ports without a place on the spine edge: $missing"
}
puts "Placed [llength $placed] pins on the spine edge"
