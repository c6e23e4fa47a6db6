set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

set plain_flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend plain_flops $inst
  } elseif {[string match ICG* $master_name]} {
    lappend clock_gates $inst
  }
}

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and threshold voltage. Each is rebuilt
# under its own name, because swapMaster needs identical pins and the scan flop has SE and SI.
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    error "$name: $master_name has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "$name: SDF${edge}x${drive}_$suffix is not in the libraries"
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# every clock gate opens while scan_en is high
set moved 0
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
  }
}

puts "Scan swap: $swapped flops replaced by scan flops, [llength $clock_gates] clock gates,\
  $moved of them moved onto scan_en"
