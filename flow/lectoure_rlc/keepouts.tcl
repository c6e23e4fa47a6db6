set block [ord::get_db_block]
set core [$block getCoreArea]

# the spine lies between the two partition rows
set spine_bottom [$core yMin]
set spine_top [$core yMax]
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

# Soft blockages over both partition rows keep global placement in the spine. Detailed placement may
# still use the channels, for the clock buffers in the centre channel and for repair buffers. They are
# made after macro placement, whose area check would count them as full.
foreach {y1 y2} [list [$core yMin] $spine_bottom $spine_top [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $y1 [$core xMax] $y2]
  $blockage setSoft
}
