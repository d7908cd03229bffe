read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Tap, fill and decap cells have no liberty entry, so they are left out of both netlists.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)

# SCAN OUTPUTS
# The RTL ties the scan outputs low while the layout drives them from the chains, so the compared copy
# loses these ports. Their buffers stay, on a wire that nothing reads.
set removed 0
foreach port $::env(SCAN_OUTPUTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {$removed == 0} {
  utl::error FLW 930 "Equivalence: no port named $::env(SCAN_OUTPUTS)"
}

# FAULT
# Only for the check that must fail: the first two-input AND by name gets the net of its pin B on pin A.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match AND2x* [[$inst getMaster] getName]]} {
      lappend gates [list [$inst getName] $inst]
    }
  }
  set faulty ""
  foreach entry [lsort -index 0 $gates] {
    set gate [lindex $entry 1]
    set a [[$gate findITerm A] getNet]
    set b [[$gate findITerm B] getNet]
    if {$a ne "NULL" && $b ne "NULL" && [$a getName] ne [$b getName]} {
      set faulty $gate
      break
    }
  }
  if {$faulty eq ""} {
    utl::error FLW 931 "Equivalence: no AND2 gate to change"
  }
  set pin [$faulty findITerm A]
  $pin disconnect
  $pin connect $b
  utl::info FLW 932 "Equivalence fault: [$faulty getName] pin A moved from [$a getName] to [$b getName]"
}

write_verilog -remove_cells $physical $::env(COMPARED_NETLIST)
