read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc first_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

switch $::env(MUTATION) {
  pin_off_edge {
    set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
    set pin [lindex [$bpin getBoxes] 0]
    set layer [$pin getTechLayer]
    set x [$pin xMin]
    set width [expr {[$pin xMax] - $x}]
    set height [expr {[$pin yMax] - [$pin yMin]}]
    odb::dbBox_destroy $pin
    odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
  }
  bank_turned {
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [[$inst getBBox] xMax] < $die_middle} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
      }
    }
  }
  cell_in_halo {
    set bank [first_inst $block fakeram7_128x64]
    set cell [first_inst $block NAND2*]
    $cell setLocation [expr {[[$bank getBBox] xMax] + $dbu}] [[$bank getBBox] yMin]
  }
  chain_broken {
    [[first_inst $block SDF*] findITerm SI] disconnect
  }
  enable_cut {
    [[first_inst $block ICG*] findITerm SE] disconnect
  }
  cells_removed {
    set count 0
    foreach inst [$block getInsts] {
      if {[regexp {^(AO|OA|NAND|NOR|XOR|XNOR|OR|AND)} [[$inst getMaster] getName]] && [incr count] % 2} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

write_db $::env(MUTATED_DB)
