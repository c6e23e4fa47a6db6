# usage: INPUT=FILE.odb [MACRO_PLACE_HALO="X Y"] openroad -no_init -no_splash -exit scripts/utilization.tcl

proc fail {message} {
  puts "utilization: FAIL: $message"
  exit 1
}

if {![info exists ::env(INPUT)]} {
  fail "INPUT is not set"
}
set input $::env(INPUT)
if {![file readable $input]} {
  fail "cannot read $input"
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no block"
}
set level [$block getName]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
if {$core_area <= 0} {
  fail "$input has no core area"
}

# halo from the database, else from the flow's setting
set default_halo ""
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  if {$halo_y eq ""} {
    set halo_y $halo_x
  }
  if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
    fail "MACRO_PLACE_HALO is not a number pair: $::env(MACRO_PLACE_HALO)"
  }
  set default_halo [list [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
}

set cell_area 0.0
set cells 0
set skipped 0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {![$inst isPlaced]} {
      fail "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
      set source database
    } elseif {$default_halo ne ""} {
      lassign $default_halo left bottom
      set right $left
      set top $bottom
      set source MACRO_PLACE_HALO
    } else {
      fail "macro [$inst getName] has no halo in the database and MACRO_PLACE_HALO is not set"
    }
    set x1 [expr {max($core_x1, [$box xMin] - $left)}]
    set y1 [expr {max($core_y1, [$box yMin] - $bottom)}]
    set x2 [expr {min($core_x2, [$box xMax] + $right)}]
    set y2 [expr {min($core_y2, [$box yMax] + $top)}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend keepouts [list $x1 $y1 $x2 $y2]
    }
    continue
  }
  # the platform places decap cells only as filler
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] ($name) is not placed; give a placed or routed database"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
if {$cells == 0} {
  fail "no standard cells in $input"
}

# macros and halos as a union, so that touching or overlapping halos count once
set xs {}
set ys {}
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2} {
        set keepout_area [expr {$keepout_area + double($xb - $xa) * ($yb - $ya)}]
        break
      }
    }
  }
}

set free_area [expr {$core_area - $keepout_area}]
if {$free_area <= 0} {
  fail "macros and halos cover the whole core"
}
set um2 [expr {double($dbu) * $dbu}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %s: %d standard cells of %.1f um2 (%d filler, decap and tap cells left out)" \
  $level $cells [expr {$cell_area / $um2}] $skipped]
puts [format "utilization: core %.1f um2, %d macros with halos %.1f um2, free %.1f um2" \
  [expr {$core_area / $um2}] [llength $keepouts] [expr {$keepout_area / $um2}] [expr {$free_area / $um2}]]
puts [format "FIGURE utilization_pct %s %.1f" $level $utilization]

# routed window around the target
set target 54.0
set lowest 50.0
set highest 58.0
puts [format "FIGURE utilization_from_target_pct %s %+.1f" $level [expr {$utilization - $target}]]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "%.1f%% is outside the %.0f%% to %.0f%% window around the %.0f%% target" \
    $utilization $lowest $highest $target]
}
puts [format "utilization: %.1f%% is within the %.0f%% to %.0f%% window" $utilization $lowest $highest]
