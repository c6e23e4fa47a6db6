# Extraction of a routed database in a session of its own. extract_parasitics drops the router's
# patches from the database it works on, so the repair stage never extracts its own copy.
read_db $::env(EXTRACT_ODB)

# The extractor takes each cut's resistance from the technology, which has none, so the
# platform's via resistances (in kilohms a cut) are set on the cut layers first.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms]} {
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
