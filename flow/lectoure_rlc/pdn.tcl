add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the spine's own straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Die-wide mesh. Each supply bump covers a group of three M8 and three M9 straps of its own net,
# one bump pitch from the next bump of that net and half a pitch from the other net's. Straps are
# held to the 2 um that M8 and M9 allow, so the groups give the bump its width.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -extend_to_boundary

# bump lines
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch $::env(BUMP_PITCH)
set half_pitch [expr {$bump_pitch / 2.0}]
set pad $::env(BUMP_PAD)

# Along each axis the bumps of both nets, VSS first, stand half a pitch apart, as many as fit with
# every pad inside the die, and centred in it. pdngen takes a strap's offset to its centre from the
# core edge.
proc bump_line {die_low die_high core_low} {
  upvar dbu dbu half_pitch half_pitch pad pad
  set length [expr {double($die_high - $die_low) / $dbu}]
  set count [expr {int(floor(($length - $pad) / $half_pitch)) + 1}]
  if {$count < 2} {
    error "pdn: fewer than two bumps of $pad um fit in [format %.3f $length] um"
  }
  set first [expr {($length - ($count - 1) * $half_pitch) / 2.0 + double($die_low - $core_low) / $dbu}]
  return [list [expr {round($first * $dbu) / double($dbu)}] $count]
}

# Each net's straps are counted out. Otherwise pdngen keeps a lone strap of a bump whose pad lies
# past the die edge wherever that strap still fits in the core.
set rows [bump_line [$die yMin] [$die yMax] [$core yMin]]
set columns [bump_line [$die xMin] [$die xMax] [$core xMin]]
foreach layer {M8 M9} line [list $rows $columns] {
  lassign $line first count
  foreach net {VSS VDD} start [list 0.0 $half_pitch] bumps [list [expr {($count + 1) / 2}] [expr {$count / 2}]] {
    foreach shift {-5.0 0.0 5.0} {
      add_pdn_stripe -grid core -layer $layer -nets $net -width 2.0 -pitch $bump_pitch \
        -offset [expr {$first + $start + $shift}] -number_of_straps $bumps -extend_to_boundary
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 supply pins join the M7 straps that cross them. Without the halo, pdngen runs M6
# stubs from the channels into the partitions' obstructions.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rlc_window \
  -halo [concat $::env(MACRO_PLACE_HALO) $::env(MACRO_PLACE_HALO)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
