set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set hold_room $::env(MACRO_HOLD_ROOM)

set banks {}
set queues {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend banks [$inst getName] }
    fakeregfile_128x64 { lappend queues [$inst getName] }
  }
}
if {[llength $banks] != 8 || [llength $queues] != 1} {
  error "expected 8 window banks and 1 queue macro, found [llength $banks] and [llength $queues]"
}
set banks [lsort -dictionary $banks]

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_pitch [expr {$bank_height + 2 * $halo}]
set column_top [expr {$core_bottom + 4 * $bank_pitch - 2 * $halo}]

# window banks in two columns of four, pin edges facing the centre
foreach name [lrange $banks 0 3] row {0 1 2 3} {
  place_macro -macro_name $name -orientation MY \
    -location [list $core_left [expr {$core_bottom + $row * $bank_pitch}]]
}
foreach name [lrange $banks 4 7] row {0 1 2 3} {
  place_macro -macro_name $name -orientation R0 \
    -location [list [expr {$core_right - $bank_width}] [expr {$core_bottom + $row * $bank_pitch}]]
}

# retransmission queue against the spine edge, clear of the east column by a tapped channel
set queue [lindex $queues 0]
set queue_master [[$block findInst $queue] getMaster]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_left [expr {$core_right - $bank_width - 2 * $halo - $::env(MACRO_CHANNEL) - $queue_width}]
set queue_bottom [expr {$core_top - $queue_height}]
place_macro -macro_name $queue -orientation R0 -location [list $queue_left $queue_bottom]

foreach name [concat $banks $queues] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Soft blockages beside each pin edge keep global placement out, so that the hold buffers of every
# macro input can later be placed next to its pin.
set west_room [list [expr {$core_left + $bank_width + $halo}] $core_bottom \
  [expr {$core_left + $bank_width + $halo + $hold_room}] $column_top]
set east_room [list [expr {$core_right - $bank_width - $halo - $hold_room}] $core_bottom \
  [expr {$core_right - $bank_width - $halo}] $column_top]
set queue_room [list [expr {$queue_left - $halo - $hold_room}] $queue_bottom \
  [expr {$queue_left - $halo}] $core_top]
foreach room [list $west_room $east_room $queue_room] {
  lassign [lmap value $room { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
