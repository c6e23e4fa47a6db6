proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_setting {name} {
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

# platform cells of one corner and the kit's two macros, whose only view is typical
proc read_corner_libraries {corner extra} {
  switch -- $corner {
    slow { set tag SS }
    typical { set tag TT }
    fast { set tag FF }
    default { fail "CORNER must be slow, typical or fast, not '$corner'" }
  }
  set lib_dir [need_setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set libs {}
  foreach flavour {RVT LVT SLVT} {
    foreach group [list AO_%s_${tag}_nldm_211120.lib.gz INVBUF_%s_${tag}_nldm_220122.lib.gz \
                     OA_%s_${tag}_nldm_211120.lib.gz SEQ_%s_${tag}_nldm_220123.lib \
                     SIMPLE_%s_${tag}_nldm_211120.lib.gz] {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
  }
  lappend libs $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  }
  foreach lib [concat $libs $extra] {
    read_liberty [need_file $lib]
  }
  return $tag
}

# The SDC asks for the mean register arrival, which needs the parasitics first. The timer then keeps each
# net's reduced model, so the SPEF is read again after the SDC, as the sign-off does.
proc read_timing {spef sdc} {
  read_spef [need_file $spef]
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  read_spef $spef
  set_cmd_units -time ps
}
