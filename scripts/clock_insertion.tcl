# usage: ODB=FILE.odb [SPEF=FILE] [SDC=FILE] openroad -no_init -no_splash -exit scripts/clock_insertion.tcl
#    or: TOP_NETLIST=FILE PARTITION_NETLIST=FILE TOP_SPEF=FILE PARTITION_SPEF=FILE sta -no_init -no_splash -exit scripts/clock_insertion.tcl

proc fail {message} {
  puts "clock_insertion: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
  return $::env($name)
}

set top [setting TOP lectoure_rlc]
set partition [setting PARTITION rlc_window]
set clock_port [setting CLOCK_PORT clk]

# slow corner libraries
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set default_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend default_libs $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
lappend default_libs $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib
set libs [setting LIBS $default_libs]
if {[llength [lsearch -all $libs *_SS_*]] == 0} {
  fail "no slow-corner library in LIBS"
}
foreach lib $libs {
  if {![file readable $lib]} {
    fail "cannot read library $lib"
  }
  read_liberty $lib
}

set openroad [expr {[info commands ord::get_db] ne ""}]
if {[info exists ::env(ODB)]} {
  if {!$openroad} {
    fail "a database needs openroad, not sta"
  }
  read_db [need_file ODB]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$::env(ODB) holds no block"
  }
  set level [$block getName]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      fail "$level holds $partition instances; give both levels' netlists and SPEF for the flat figure"
    }
  }
  set flat 0
} elseif {[info exists ::env(TOP_NETLIST)]} {
  if {$openroad} {
    fail "flat netlists are read in sta, not openroad"
  }
  read_verilog [need_file TOP_NETLIST]
  read_verilog [need_file PARTITION_NETLIST]
  link_design $top
  set level $top
  set flat 1
} else {
  fail "set ODB, or TOP_NETLIST and PARTITION_NETLIST"
}
set_cmd_units -time ps

if {[info exists ::env(SDC)]} {
  read_sdc [need_file SDC]
} else {
  create_clock -name $clock_port -period [setting PERIOD_PS 1250] [get_ports $clock_port]
}
set clocks [get_clocks -quiet *]
if {[llength $clocks] == 0} {
  fail "no clock is defined"
}
set_propagated_clock [all_clocks]

# the tree's own delay is measured, so on-chip variation derates are taken off
unset_timing_derate

# parasitics
if {$flat} {
  read_spef [need_file TOP_SPEF]
  set copies [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $copies] == 0} {
    fail "$top holds no instance of $partition"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] [need_file PARTITION_SPEF]
  }
  set parasitics "SPEF of both levels, $partition read [llength $copies] times"
} elseif {[info exists ::env(SPEF)]} {
  read_spef [need_file SPEF]
  set parasitics "SPEF $::env(SPEF)"
} else {
  set rc_script [setting WIRE_RC_TCL $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  if {![file readable $rc_script]} {
    fail "cannot read $rc_script"
  }
  source $rc_script
  estimate_parasitics -placement
  set parasitics "placement estimate from $rc_script"
}
report_checks -path_delay max -format end > /dev/null

# arrivals at every sink of the clock port's clock
set source_clock ""
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $clock_port} {
      set source_clock $clock
    }
  }
}
if {$source_clock eq ""} {
  fail "no clock is defined on port $clock_port"
}
set clock_name [get_name $source_clock]
set registers {}
set macros {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  set entry [list [get_full_name $pin] $arrival]
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend registers $entry
  } else {
    lappend macros $entry
  }
}
if {[llength $registers] == 0} {
  fail "no register is clocked by $clock_name"
}

proc extremes {entries} {
  set sorted [lsort -real -index 1 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

if {$level eq $partition} {
  set insertion_limit [setting INSERTION_LIMIT_PS 350]
  set skew_limit [setting SKEW_LIMIT_PS 80]
} else {
  set insertion_limit [setting INSERTION_LIMIT_PS 595]
  set skew_limit [setting SKEW_LIMIT_PS 100]
}

puts "clock_insertion: slow corner (SS libraries), where the specification sets the core's timing and the tree is slowest"
puts "clock_insertion: $level, clock $clock_name from port $clock_port, parasitics from $parasitics, derates removed"
puts "clock_insertion: [llength $registers] register clock pins and [llength $macros] macro clock pins"

lassign [extremes [concat $registers $macros]] earliest latest
lassign [extremes $registers] first_register last_register
set insertion [lindex $latest 1]
set skew [expr {[lindex $last_register 1] - [lindex $first_register 1]}]
puts [format "clock_insertion: latest sink %s at %.1f ps, earliest %s at %.1f ps" \
  [lindex $latest 0] $insertion [lindex $earliest 0] [lindex $earliest 1]]
puts [format "FIGURE clock_insertion_max_ps %s %.1f" $level $insertion]
puts [format "FIGURE clock_skew_ps %s %.1f" $level $skew]
set misses 0
if {$insertion > $insertion_limit} {
  puts "clock_insertion: insertion is over the limit of $insertion_limit ps"
  incr misses
}
if {$skew > $skew_limit} {
  puts "clock_insertion: skew is over the limit of $skew_limit ps"
  incr misses
}

# each copy of the partition has its own skew limit; its insertion from its own pin is measured on its own database
if {$flat} {
  set partition_skew_limit [setting PARTITION_SKEW_LIMIT_PS 80]
  foreach copy $copies {
    set prefix "[get_full_name $copy]/"
    set inside {}
    foreach entry $registers {
      if {[string first $prefix [lindex $entry 0]] == 0} {
        lappend inside $entry
      }
    }
    if {[llength $inside] == 0} {
      fail "no register of [get_full_name $copy] is clocked by $clock_name"
    }
    lassign [extremes $inside] first last
    set copy_skew [expr {[lindex $last 1] - [lindex $first 1]}]
    puts [format "FIGURE clock_skew_ps %s %.1f" [get_full_name $copy] $copy_skew]
    if {$copy_skew > $partition_skew_limit} {
      puts "clock_insertion: skew inside [get_full_name $copy] is over the limit of $partition_skew_limit ps"
      incr misses
    }
  }
}

if {$misses > 0} {
  fail "$misses clock figures over their limits"
}
puts "clock_insertion: PASS"
