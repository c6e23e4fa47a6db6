# usage: INPUT=FILE.odb [MASTER=rlc_window] [COUNT=8] [LIMIT_UM=12] openroad -no_init -no_splash -exit scripts/channel_widths.tcl

proc fail {message} {
  puts "channel_widths: FAIL: $message"
  exit 1
}

if {![info exists ::env(INPUT)]} {
  fail "INPUT is not set"
}
set input $::env(INPUT)
if {![file readable $input]} {
  fail "cannot read $input"
}
set partition_master rlc_window
if {[info exists ::env(MASTER)]} {
  set partition_master $::env(MASTER)
}
set expected 8
if {[info exists ::env(COUNT)]} {
  set expected $::env(COUNT)
}
set limit 12.0
if {[info exists ::env(LIMIT_UM)]} {
  set limit $::env(LIMIT_UM)
}

read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no block"
}
set level [$block getName]
set dbu [$block getDefUnits]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $partitions] != $expected} {
  fail "found [llength $partitions] instances of $partition_master, expected $expected"
}

# rows are partitions whose vertical extents overlap
set rows {}
foreach partition [lsort -integer -index 2 $partitions] {
  lassign $partition name x1 y1 x2 y2
  set last [expr {[llength $rows] - 1}]
  if {$last >= 0 && $y1 < [lindex $rows $last 1]} {
    lset rows $last 0 [concat [lindex $rows $last 0] [list $partition]]
    lset rows $last 1 [expr {max([lindex $rows $last 1], $y2)}]
    lset rows $last 2 [expr {min([lindex $rows $last 2], $y1)}]
  } else {
    lappend rows [list [list $partition] $y2 $y1]
  }
}
if {[llength $rows] != 2} {
  fail "the partitions form [llength $rows] rows, expected two facing the spine"
}

set widest 0.0
set misses 0
set row_names {south north}
foreach row $rows row_name $row_names {
  set members [lsort -integer -index 1 [lindex $row 0]]
  if {[llength $members] < 2} {
    fail "the $row_name row has [llength $members] partition"
  }
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    lassign [lindex $members $i] left_name - - left_x2
    lassign [lindex $members [expr {$i + 1}]] right_name right_x1
    set gap [expr {double($right_x1 - $left_x2) / $dbu}]
    set verdict ok
    if {$gap < 0} {
      set verdict overlap
      incr misses
    } elseif {$gap > $limit} {
      set verdict "over the limit"
      incr misses
    }
    puts [format "channel_widths: %s row, %s to %s: %.3f um %s" $row_name $left_name $right_name $gap $verdict]
    set widest [expr {max($widest, $gap)}]
  }
}

set spine [expr {double([lindex $rows 1 2] - [lindex $rows 0 1]) / $dbu}]
puts [format "FIGURE channel_width_max_um %s %.3f" $level $widest]
puts [format "FIGURE spine_height_um %s %.3f" $level $spine]
if {$spine <= 0} {
  fail "the two rows overlap, so there is no spine"
}
if {$misses > 0} {
  fail "$misses channels overlap or are wider than $limit um"
}
puts "channel_widths: PASS: every channel is within $limit um"
