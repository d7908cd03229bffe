# PARTITION SIZES
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set bank [$db findMaster sf_bank]
set discovery [$db findMaster sf_discovery]
if { $bank == "NULL" || $discovery == "NULL" } {
  error "outline: the sf_bank and sf_discovery abstracts are not loaded"
}
set bank_width [$bank getWidth]
set bank_height [$bank getHeight]

# L OUTLINE
# Every edge lands on a whole row and a whole site (0.27 um), so the rows cut cleanly at the notch.
set grid [expr { round(0.27 * $dbu) }]
set notch_channel [expr { round($::env(NOTCH_CHANNEL_UM) * $dbu) }]
set bank_channel [expr { round($::env(BANK_CHANNEL_UM) * $dbu) }]
set corner_x [expr { ($bank_width + $notch_channel) / $grid * $grid }]
set corner_y [expr { ($bank_height + $notch_channel) / $grid * $grid }]
set right [expr { ($corner_x + 2 * $bank_width + $bank_channel + $grid - 1) / $grid * $grid }]
set top [expr { ($corner_y + 2 * $bank_height + $bank_channel + $grid - 1) / $grid * $grid }]

if { [$discovery getWidth] >= $corner_x - $notch_channel || [$discovery getHeight] >= $corner_y - $notch_channel } {
  error "outline: sf_discovery does not fit the elbow of [expr { $corner_x / double($dbu) }] um"
}

set outline {}
foreach {x y} [list 0 0 $right 0 $right $corner_y $corner_x $corner_y $corner_x $top 0 $top] {
  lappend outline [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]
}
puts "outline: L of [expr { $right / double($dbu) }] x [expr { $top / double($dbu) }] um,\
  notch corner at ([expr { $corner_x / double($dbu) }], [expr { $corner_y / double($dbu) }])"

# The core is the die: the partitions sit flush with the outer edges.
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline
