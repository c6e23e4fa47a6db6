# Clock wires are routed on M5 and M6, whose resistance is about a third of the platform's
# clock estimate, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# The partitions' clock pins come off the clock here, so that the tree builder balances the spine
# registers alone. They get a branch of their own after the tree (partition_clocks.tcl).
set taken 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rlc_window"} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    error "[$inst getName]/clk has no clock"
  }
  $iterm disconnect
  incr taken
}
if {$taken != 8} {
  error "expected 8 partition clock pins, found $taken"
}
puts "cts_pre: $taken partition clock pins taken off the clock for the tree"
