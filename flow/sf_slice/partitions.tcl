source [file join [file dirname [info script]] notch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [notch_corner] corner_x corner_y
set grid [expr { round(0.27 * $dbu) }]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

proc place_partition { name x y orientation } {
  place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation -exact
}

proc bank_instance { index } {
  set found {}
  foreach name [instances_of sf_bank] {
    if { $name == "u_bank$index" } {
      lappend found $name
    }
  }
  if { [llength $found] != 1 } {
    error "partitions: bank $index matches [llength $found] sf_bank instances"
  }
  return [lindex $found 0]
}

# BANKS
# u_bank0 and u_bank1 climb the left arm with their pins facing down. u_bank2 and u_bank3
# run along the bottom arm, mirrored so that their pins face the notch channel.
if { [llength [instances_of sf_bank]] != 4 } {
  error "partitions: expected four sf_bank instances, found [llength [instances_of sf_bank]]"
}
set banks [lmap index {0 1 2 3} { bank_instance $index }]
set bank_master [[ord::get_db] findMaster sf_bank]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set top_row [expr { ([$die yMax] - $bank_height) / $grid * $grid }]

# The bank pins are on M5 at the partition's own track offset, so a bank's x must also be a whole number of
# top M5 pitches. With the 0.054 um site that makes a 0.432 um step along the bottom arm.
set m5_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set m5_pitch [expr { [lindex $m5_tracks 1] - [lindex $m5_tracks 0] }]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set step [expr { $m5_pitch * $site_width / [gcd $m5_pitch $site_width] }]
set left_site [expr { ($corner_x + $step - 1) / $step * $step }]
set right_site [expr { ([$die xMax] - $bank_width) / $step * $step }]

place_partition [lindex $banks 0] 0 $corner_y R0
place_partition [lindex $banks 1] 0 $top_row R0
place_partition [lindex $banks 2] $left_site 0 MX
place_partition [lindex $banks 3] $right_site 0 MX

# DISCOVERY
set discovery [instances_of sf_discovery]
if { [llength $discovery] != 1 } {
  error "partitions: expected one sf_discovery instance, found [llength $discovery]"
}
place_partition [lindex $discovery 0] 0 0 R0

# CHANNEL CHECK
proc bounds { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [bounds [lindex $banks 0]] - bank0_bottom bank0_right bank0_top
lassign [bounds [lindex $banks 1]] - bank1_bottom - -
lassign [bounds [lindex $banks 2]] bank2_left - bank2_right bank2_top
lassign [bounds [lindex $banks 3]] bank3_left - - -
lassign [bounds [lindex $discovery 0]] - - discovery_right discovery_top
set channels [dict create \
  left_arm_banks [expr { $bank1_bottom - $bank0_top }] \
  bottom_arm_banks [expr { $bank3_left - $bank2_right }] \
  left_arm_notch [expr { $corner_x - $bank0_right }] \
  bottom_arm_notch [expr { $corner_y - $bank2_top }]]
dict for {channel width} $channels {
  set width [expr { $width / double($dbu) }]
  puts [format "channel %-17s %6.2f um" $channel $width]
  if { $width < 0 || $width > 10.0 } {
    error "partitions: channel $channel is $width um, outside 0 to 10 um"
  }
}
if { $discovery_right > $corner_x || $discovery_top > $corner_y } {
  error "partitions: sf_discovery leaves the elbow"
}

# NOTCH
# The die outline is L-shaped, but global placement spreads over its bounding box and put cells
# in the notch. A hard placement blockage and routing obstructions up to M7 keep it clear.
create_blockage -region [list [ord::dbu_to_microns $corner_x] [ord::dbu_to_microns $corner_y] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    $corner_x $corner_y [$die xMax] [$die yMax]
}

# NOTCH EDGE ROW
# The row under the notch's lower edge has its upper rail on the die edge, where the straps cannot
# reach it, so the row is cut back to the elbow.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] == $corner_y && [$box xMax] > $corner_x } {
    set site [$row getSite]
    set sites [expr { ($corner_x - [$box xMin]) / [$site getWidth] }]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orientation HORIZONTAL $sites [$site getWidth]
  }
}
