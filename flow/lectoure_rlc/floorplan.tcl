set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rlc_window"} {
    continue
  }
  if {![regexp {^u_bearer([0-7])$} [$inst getName] -> bearer]} {
    error "rlc_window instance [$inst getName] is not one of u_bearer0 to u_bearer7"
  }
  dict set partitions $bearer $inst
}
if {[dict size $partitions] != 8} {
  error "expected 8 partitions, found [dict size $partitions]"
}

set master [[dict get $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# The column pitch is a whole number of M5 tracks, so that place_macro, which puts each copy's pins on
# the tracks, moves every column alike and no channel grows past its width.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set column_pitch [expr {int(($width + $::env(CHANNEL_WIDTH) * $dbu) / $track_pitch) * $track_pitch}]
set channel [expr {$column_pitch - $width}]
set spine [expr {round($::env(SPINE_HEIGHT) * $dbu)}]
set row_width [expr {3 * $column_pitch + $width}]
set stack_height [expr {2 * $height + $spine}]
set left [expr {[$core xMin] + round(([$core dx] - $row_width) / 2.0 / $site_width) * $site_width}]
set bottom [expr {[$core yMin] + round(([$core dy] - $stack_height) / 2.0 / $row_height) * $row_height}]
if {$left < [$core xMin] || $bottom < [$core yMin]} {
  error "two rows of four partitions and the spine do not fit in the core"
}

# both rows start on a row boundary, the spine rounded up to the next one
set spine_bottom [expr {$bottom + $height}]
set spine_top [expr {[$core yMin] + ($spine_bottom + $spine - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
if {$spine_top + $height > [$core yMax]} {
  error "two rows of four partitions and the spine do not fit in the core"
}

# Bearers 0 to 3 go south, 4 to 7 north and mirrored, so that every pin edge faces the spine.
dict for {bearer inst} $partitions {
  set x [expr {$left + ($bearer % 4) * $column_pitch}]
  if {$bearer < 4} {
    set y $bottom
    set orientation R0
  } else {
    set y $spine_top
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
}

puts [format "Partitions placed: channels %.3f um, spine %.3f um from %.3f to %.3f" \
  [expr {double($channel) / $dbu}] [expr {double($spine_top - $spine_bottom) / $dbu}] \
  [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]
