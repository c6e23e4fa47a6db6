# usage: ODB=FILE.odb SPEF=SS.spef FLOW_HOME=DIR [OUT=FILE.odb] openroad -no_init -no_splash -exit scripts/clock_tree/vt_balance.tcl
# The route repair's flavour balance of the register clock gates' groups
# (flow/rlc_window/gate_vt_balance.tcl), run alone on a routed partition with the sign-off's
# slow-corner parasitics and without derates, as the clock skew script reads them.
# Prints the skew before and after; with OUT, writes the database.

proc fail {message} {
  puts "vt_balance: FAIL: $message"
  exit 1
}

foreach name {ODB SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] .. ..]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_[format $group $flavour SS]
    if {![file readable $lib]} {
      fail "cannot read $lib"
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
read_sdc $project/constraints/rlc_window.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
unset_timing_derate
source $project/flow/rlc_window/gate_vt_balance.tcl
gate_vt_balance::run
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  write_db $::env(OUT)
}
