source [file dirname [info script]]/session.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF)

set views {}
if {$level eq "lectoure_rlc"} {
  set views [list $handoff/rlc_window/rlc_window_@corner@.lib]
}
read_handoff_libraries {slow fast} $views
read_db $::env(SIGNOFF_ODB)
read_spef -corner slow $handoff/$level/${level}_SS.spef
read_spef -corner fast $handoff/$level/${level}_FF.spef

# the port budgets count from the registers' mean clock arrival, which needs the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
write_sdc -no_timestamp $handoff/$level/$level.$mode.sdc
puts "constraints: $level.$mode.sdc written from [file tail $::env(CONSTRAINTS)]"
