# The router can end a path with a stub shorter than half the wire's width and no extension past
# it, after a point with the default extension. The database draws the point's own extension past
# the stub, while the DEF reader that streams the GDS ends the path at the stub, so the GDS lacks a
# few nanometres of metal that the database has and the layout comparison finds them missing. Each
# such stub is folded into an extension of the point before it, which ends the wire at the stub in
# both. Wires with rules, shorts or virtual wires are left as they are and counted.
proc fold_end_stubs {block} {
  set folded 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # decode
    set ops {}
    set referenced [dict create]
    set plain 1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set id [$decoder getJunctionId]
      switch -- $op \
        $odb::dbWireDecoder_PATH {
          lappend ops [list path $id [$decoder getLayer] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION {
          set target [$decoder getJunctionValue]
          dict set referenced $target 1
          lappend ops [list junction $id $target [$decoder getLayer] [$decoder getWireType]]
        } $odb::dbWireDecoder_POINT {
          lappend ops [list point $id {*}[$decoder getPoint]]
        } $odb::dbWireDecoder_POINT_EXT {
          lappend ops [list point $id {*}[$decoder getPoint_ext]]
        } $odb::dbWireDecoder_VIA {
          lappend ops [list via $id [$decoder getVia]]
        } $odb::dbWireDecoder_TECH_VIA {
          lappend ops [list techvia $id [$decoder getTechVia]]
        } $odb::dbWireDecoder_ITERM {
          lappend ops [list iterm $id [$decoder getITerm]]
        } $odb::dbWireDecoder_BTERM {
          lappend ops [list bterm $id [$decoder getBTerm]]
        } $odb::dbWireDecoder_RECT {
          # the decoder's own getRect takes output arguments, so the offsets are read from the wire
          lappend ops [list rect $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
            [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
        } default {
          set plain 0
        }
    }

    # find stubs
    set stubs [dict create]
    set layer NULL
    set last -1
    for {set index 0} {$index < [llength $ops]} {incr index} {
      set entry [lindex $ops $index]
      switch -- [lindex $entry 0] {
        path - junction {
          set layer [lindex $entry end-1]
          set last -1
        }
        via - techvia {
          set last -1
        }
        point {
          lassign $entry kind id x y ext
          set ends 1
          foreach later [lrange $ops [expr {$index + 1}] end] {
            set later_kind [lindex $later 0]
            if {$later_kind in {iterm bterm}} continue
            set ends [expr {$later_kind in {path junction}}]
            break
          }
          if {$last >= 0 && $ext eq "0" && $ends && ![dict exists $referenced $id]} {
            lassign [lindex $ops $last] - - last_x last_y last_ext
            set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$last_ext eq "" && ($x == $last_x || $y == $last_y) && $length > 0 \
                && 2 * $length < [$layer getWidth]} {
              dict set stubs $last $length
              dict set stubs $index drop
            }
          }
          set last $index
        }
      }
    }
    if {[dict size $stubs] == 0} continue
    if {!$plain} {
      incr skipped
      puts "fold_end_stubs: [$net getName] has a short end stub and is left as it is"
      continue
    }

    # encode again
    set new_ids [dict create]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {set index 0} {$index < [llength $ops]} {incr index} {
      set entry [lindex $ops $index]
      set id [lindex $entry 1]
      switch -- [lindex $entry 0] {
        path {
          $encoder newPath [lindex $entry 2] [lindex $entry 3]
        }
        junction {
          $encoder newPath [dict get $new_ids [lindex $entry 2]] [lindex $entry 4]
        }
        point {
          lassign $entry - - x y ext
          if {[dict exists $stubs $index]} {
            set length [dict get $stubs $index]
            if {$length eq "drop"} continue
            dict set new_ids $id [$encoder addPoint $x $y $length]
          } elseif {$ext eq ""} {
            dict set new_ids $id [$encoder addPoint $x $y]
          } else {
            dict set new_ids $id [$encoder addPoint $x $y $ext]
          }
        }
        via {
          dict set new_ids $id [$encoder addVia [lindex $entry 2]]
        }
        techvia {
          dict set new_ids $id [$encoder addTechVia [lindex $entry 2]]
        }
        iterm {
          $encoder addITerm [lindex $entry 2]
        }
        bterm {
          $encoder addBTerm [lindex $entry 2]
        }
        rect {
          $encoder addRect {*}[lrange $entry 2 5]
        }
      }
    }
    $encoder end
    incr folded
  }
  puts "fold_end_stubs: $folded wires with short end stubs folded, $skipped left as they are"
  return $skipped
}
