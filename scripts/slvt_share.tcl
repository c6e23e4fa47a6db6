# usage: INPUT=FILE.odb|FILE.v [LEVEL=NAME] [LIMIT_PCT=25] openroad -no_init -no_splash -exit scripts/slvt_share.tcl

proc fail {message} {
  puts "slvt_share: FAIL: $message"
  exit 1
}

if {![info exists ::env(INPUT)]} {
  fail "INPUT is not set"
}
set input $::env(INPUT)
if {![file readable $input]} {
  fail "cannot read $input"
}
set limit 25.0
if {[info exists ::env(LIMIT_PCT)]} {
  set limit $::env(LIMIT_PCT)
}

# masters of the level's own standard cells, filler, tap and decap left out
set masters {}
switch -glob -- $input {
  *.odb {
    read_db $input
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
      fail "$input holds no block"
    }
    set level [$block getName]
    foreach inst [$block getInsts] {
      lappend masters [[$inst getMaster] getName]
    }
  }
  *.v - *.v.gz {
    if {[string match *.gz $input]} {
      set channel [open "|gzip -dc $input"]
    } else {
      set channel [open $input]
    }
    set text [read $channel]
    close $channel

    # strip comments, attributes and escaped names, then classify every statement
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    regsub -all {\\\S+} $text {escaped} text
    set modules {}
    set level ""
    foreach statement [split $text ";"] {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
      while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
        set statement [string trim $rest]
      }
      if {$statement eq ""} {
        continue
      }
      if {[regexp {^module\s+(\w+)} $statement -> name]} {
        lappend modules $name
        set level $name
      } elseif {[regexp {^(input|output|inout|wire|assign|supply0|supply1|tri)\M} $statement]} {
        continue
      } elseif {[regexp {^(\w+)\s+(\w+|escaped)\s*\(} $statement -> master]} {
        lappend masters $master
      } else {
        fail "unparsed statement in $input: [string range $statement 0 80]"
      }
    }
    if {[llength $modules] != 1} {
      fail "$input holds [llength $modules] modules; give a flat netlist of one level"
    }
  }
  default {
    fail "$input is neither an .odb nor a Verilog netlist"
  }
}
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}

set total 0
set slvt 0
set physical 0
set other 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    incr other
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    incr physical
  } else {
    incr total
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
if {$total == 0} {
  fail "no standard cells found in $input"
}

set share [expr {100.0 * $slvt / $total}]
puts "slvt_share: $level: $slvt SLVT of $total standard cells ($physical filler, tap and decap cells and $other macros or other instances not counted)"
puts [format "FIGURE slvt_share_pct %s %.1f" $level $share]
if {$share > $limit} {
  puts [format "slvt_share: FAIL: %.1f%% is above the limit of %.1f%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS: %.1f%% is within the limit of %.1f%%" $share $limit]
