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

# Die-wide mesh. The M9 straps of each net lie one bump pitch apart with the other net halfway,
# so that every bump sits over a strap of its own net.
set bump_pitch $::env(BUMP_PITCH)
set half_pitch [expr {$bump_pitch / 2.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch \
  -offset $half_pitch -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$half_pitch - 1.6}] -pitch $bump_pitch \
  -offset $half_pitch -extend_to_boundary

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
