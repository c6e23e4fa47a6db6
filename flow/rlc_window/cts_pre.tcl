# Clock wires are routed on M5 and M6, whose resistance is about a third of the platform's
# clock estimate, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# The tree builder would give the macro clock gates a shallow tree of their own. They are taken
# off the clock here and hung on the register tree after it is built (macro_clocks.tcl).
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL"} continue
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      [$inst findITerm CLK] disconnect
      incr gated
      if {![env_var_exists_and_non_empty MACRO_GATES_AT_PINS]} {
        break
      }

      # a gate far from its macro drives the pin through a long wire with a slow edge, so it
      # stands just outside the macro's halo, level with the clock pin
      set macro [$iterm getInst]
      set pin [$iterm getBBox]
      set outline [$macro getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set offset [expr {int(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
      if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
        set x [expr {[$outline xMin] - $offset - [[$inst getMaster] getWidth]}]
      } else {
        set x [expr {[$outline xMax] + $offset}]
      }
      $inst setLocation $x $pin_y
      $inst setPlacementStatus PLACED
      break
    }
  }
}
if {$gated == 0} {
  error "no clock gate drives a macro clock pin"
}
puts "cts_pre: $gated macro clock gates taken off the clock for the tree"

if {[env_var_exists_and_non_empty GATE_LEAVES_TCL]} {
  source $::env(GATE_LEAVES_TCL)
}
if {[env_var_exists_and_non_empty MACRO_GATES_AT_PINS] || [env_var_exists_and_non_empty GATE_LEAVES_TCL]} {
  detailed_placement
}
