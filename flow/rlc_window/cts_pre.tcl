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
      break
    }
  }
}
if {$gated == 0} {
  error "no clock gate drives a macro clock pin"
}
puts "cts_pre: $gated macro clock gates taken off the clock for the tree"
