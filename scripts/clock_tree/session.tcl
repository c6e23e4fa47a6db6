# Sourced by the other scripts of this folder. BUILD is a build folder (build/ of a clone, or a kept
# release build), CORNER one of SS TT FF, MODE func or shift.

proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

set build [need_env BUILD]
set corner [need_env CORNER]
if {$corner ni {SS TT FF}} {
  fail "CORNER is $corner, not one of SS TT FF"
}
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  fail "MODE is $mode, not func or shift"
}
set design [expr {[info exists ::env(DESIGN)] && $::env(DESIGN) ne "" ? $::env(DESIGN) : "rlc_window"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne "" ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set project [file normalize [file join [file dirname [info script]] .. ..]]
set out [need_env OUT]
file mkdir $out

# libraries of the corner, and the macros' one view from the build's kit
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
  }
}
set kit [open [need_file $build/kit/macros.mk]]
set macro_libs {}
foreach line [split [read $kit] \n] {
  if {[regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libs]} break
}
close $kit
if {[llength $macro_libs] == 0} {
  fail "no MACRO_LIBS line in $build/kit/macros.mk"
}

# Sign-off keeps its own copies of the sequential libraries, without the condition on the clock
# gates' CLK to GCLK arc. With the kit's copies OpenSTA stops the clock at every gate once scan_en is
# held high, so the copies are read where they exist and every register is checked for a clock below.
suppress_message STA 1212
set copies $build/signoff/$design/liberty
foreach lib [concat $libs $macro_libs] {
  if {[file readable $copies$lib]} {
    set lib $copies$lib
  }
  read_liberty [need_file $lib]
}

# routed partition with the sign-off's parasitics of the corner
set results $build/$design/results/asap7/$design/base
read_db [need_file $results/6_final.odb]
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  fail "$results/6_final.odb holds no block $design"
}
set spef [need_file $build/signoff/$design/parasitics/$corner.spef]
read_spef $spef

# Drivers without parasitics are allowed only where nothing is loaded (the tree's dummy loads,
# unused macro outputs and ports).
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.txt
set report [open $out/annotation_$corner.txt]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is no pin"
  }
  if {[$pin is_top_level_port]} {
    set loads [llength [[[$block findBTerm $name] getNet] getITerms]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  }
  if {$loads} {
    fail "driver $name has loads and no parasitics in $spef"
  }
}
close $report

# the mode's constraints, read with the tree built as sign-off reads them
set ::clock_tree_built 1
read_sdc [need_file $project/constraints/$design.$mode.sdc]
set_cmd_units -time ps -capacitance fF -distance um

set_propagated_clock [all_clocks]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins have no clock arrival in $mode"
}
puts "clock_tree: $design at $corner in $mode, [file normalize $results/6_final.odb], $spef"
