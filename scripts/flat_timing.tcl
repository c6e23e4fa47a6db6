# usage: see scripts/flat_timing.sh, which runs this once for each mode and corner

proc fail {message} {
  puts "flat_timing: FAIL: $message"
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

# One corner is loaded in each session. With several, a generated clock's latency mixes them.
set top [setting TOP lectoure_rlc]
set partition [setting PARTITION rlc_window]
set mode [setting MODE ""]
set corner [setting CORNER ""]
if {$mode eq ""} {
  fail "MODE is not set"
}
switch -- $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { fail "CORNER must be slow or fast, not '$corner'" }
}

# libraries of the one corner; the macros have only a typical view, which their SDC derate covers
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set default_libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_%s_${tag}_nldm_211120.lib.gz INVBUF_%s_${tag}_nldm_220122.lib.gz \
                   OA_%s_${tag}_nldm_211120.lib.gz SEQ_%s_${tag}_nldm_220123.lib \
                   SIMPLE_%s_${tag}_nldm_211120.lib.gz] {
    lappend default_libs $lib_dir/asap7sc7p5t_[format $group $flavour]
  }
}
lappend default_libs $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib
foreach lib [setting LIBS $default_libs] {
  if {![file readable $lib]} {
    fail "cannot read library $lib"
  }
  read_liberty $lib
}

read_verilog [need_file TOP_NETLIST]
read_verilog [need_file PARTITION_NETLIST]
if {![link_design $top]} {
  fail "cannot link $top"
}
set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {[llength $copies] == 0} {
  fail "$top holds no instance of $partition"
}

# the clock tree is built, so the SDC takes the propagated arrivals
set ::clock_tree_built 1
read_sdc [need_file SDC]
set_propagated_clock [all_clocks]

read_spef [need_file TOP_SPEF]
foreach copy $copies {
  read_spef -path [get_full_name $copy] [need_file PARTITION_SPEF]
}

# A copy whose SPEF did not stitch leaves loaded nets without parasitics. Drivers of nets with no load
# (unused adder and macro outputs) have no entry in any SPEF and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> unannotated listed partial]} {
  fail "cannot read the parasitic annotation report"
}
set loaded {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  # a port drives its net alone, a pin shares it with its loads
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set fanout 1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set fanout 0
  } else {
    fail "unparsed line in the annotation report: $name"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $fanout} {
    lappend loaded $name
  }
}
puts "flat_timing: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
foreach name [lrange $loaded 0 9] {
  puts "flat_timing: no parasitics on the net of $name"
}
puts "FIGURE flat_unannotated_loaded_drivers $top [llength $loaded]"
if {[llength $loaded] + $partial > 0} {
  fail "[llength $loaded] loaded drivers without parasitics and $partial only partly annotated"
}

# The func SDC gives scan_in eight core periods, because each scan input reaches only the SI pins of its chain's first
# flops, and scan_en = 0 deselects SI there. Both must hold in the netlists, or the exception is wrong.
proc register_loads {net depth} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} {
      set inside [get_nets -quiet [get_full_name $pin]]
      if {$inside eq ""} {
        fail "no net inside [get_full_name $pin]"
      }
      lappend found {*}[register_loads $inside $depth]
    } elseif {[regexp {^(SDF|DFF|DLL|ICG|fake)} [get_property $cell ref_name]]} {
      lappend found $pin
    } elseif {$depth > 40} {
      fail "more than 40 gates from a scan input to [get_full_name $pin]"
    } else {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[register_loads [get_nets -of_objects $output] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# a design without scan inputs has nothing for the exception to match, which sign-off's exception check fails
set ports [get_ports -quiet scan_in*]
if {$mode eq "func" && [llength $ports] == 0} {
  puts "flat_timing: no scan_in port, so no scan input exception to check"
}
if {$mode eq "func"} {
  foreach port $ports {
    set name [get_full_name $port]
    set loads [register_loads [get_nets $name] 0]
    if {[llength $loads] == 0} {
      fail "$name reaches no register"
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] ne "SI" || ![string match SDF* [get_property $cell ref_name]]} {
        fail "$name reaches [get_full_name $pin], which is not the SI pin of a scan flop"
      }
      set enable [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/SE]]
      if {$enable ne "0"} {
        fail "$name reaches [get_full_name $pin], whose SE is $enable in $mode"
      }
      puts "flat_timing: $name reaches only [get_full_name $pin], with SE at 0"
    }
  }
}

set label "$top/$mode/$corner"
puts "flat_timing: $label, [llength $copies] copies of $partition, SDC $::env(SDC)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

set misses 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack was computed"
  }
  set worst_ps [expr {$worst * 1e12}]
  set total_ps [expr {$total * 1e12}]
  puts [format "FIGURE flat_%s_wns_ps %s %.1f" $check $label $worst_ps]
  puts [format "FIGURE flat_%s_tns_ps %s %.1f" $check $label $total_ps]
  if {$worst_ps < 0} {
    incr misses
  }
}
if {$misses > 0} {
  fail "negative slack in $label"
}
puts "flat_timing: PASS: $label"
