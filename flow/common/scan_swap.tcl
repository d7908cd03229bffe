# SCAN FLOPS
# Every DFFHQN or DFFLQN becomes its scan twin SDFH or SDFL of the same size and threshold, with SE on
# scan_en. SI stays open until the chains are stitched after the first global placement. Flops whose name
# matches SCAN_EXCLUDE (the reset synchronizer) stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge size vt]} continue
  if {$exclude ne "" && [regexp $exclude [$inst getName]]} {
    incr kept
    continue
  }
  # The twin has two more pins, so the flop is built anew under its own name.
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set instance_name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set other [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|ASYNC|DHL|DLL)}]]
utl::info FLW 902 "Scan: $swapped flops swapped, $kept excluded, $other other registers left plain"
