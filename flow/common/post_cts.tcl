if {[env_var_exists_and_non_empty CLOCK_LEAVES_TCL]} {
  source $::env(CLOCK_LEAVES_TCL)
}
if {[env_var_exists_and_non_empty GATE_BALANCE_TCL]} {
  source $::env(GATE_BALANCE_TCL)
}
if {[env_var_exists_and_non_empty MACRO_CLOCKS_TCL]} {
  source $::env(MACRO_CLOCKS_TCL)
}
if {[env_var_exists_and_non_empty SCAN_ORDER_TCL]} {
  source $::env(SCAN_ORDER_TCL)
}

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again with the tree built before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# The platform bars the delay cells along with every other *xp* cell, so they are freed here
# for hold repair.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  set delay_cells [get_lib_cells -quiet $::env(HOLD_DELAY_CELLS)]
  if {[llength $delay_cells] == 0} {
    error "post_cts: HOLD_DELAY_CELLS matches no cell"
  }
  unset_dont_use $delay_cells
}

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
repair_timing_helper
detailed_placement
check_placement -verbose
