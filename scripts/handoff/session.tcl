# platform cells, the kit's macros and the given views, for each corner named
proc read_handoff_libraries {corners extra} {
  set platform {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
  set macros [glob $::env(HANDOFF)/kit/*.lib]
  define_corners {*}$corners
  foreach corner $corners {
    set views [lmap view $extra { string map [list @corner@ $corner] $view }]
    foreach lib [concat $::env([dict get $platform $corner]) $macros $views] {
      if {![file readable $lib] || [file size $lib] == 0} {
        error "missing or empty library $lib"
      }
      read_liberty -corner $corner $lib
    }
  }
}

proc read_handoff_lefs {extra} {
  set cells [lsearch -all -inline $::env(ADDITIONAL_LEFS) */asap7sc7p5t_*]
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $cells [glob $::env(HANDOFF)/kit/*.lef] $extra] {
    if {![file readable $lef] || [file size $lef] == 0} {
      error "missing or empty LEF $lef"
    }
    read_lef $lef
  }
}
