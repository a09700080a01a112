set block [ord::get_db_block]

# northwest quarter of the core, above the notch
set core [$block getCoreArea]
set points [[$block getCoreAreaPolygon] getPoints]
set quarter_east [$core xMax]
set quarter_south [$core yMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point y] == [$core yMin] && [$point x] < $quarter_east} {
    set quarter_east [$point x]
  }
  if {[$point x] == [$core xMin] && [$point y] < $quarter_south} {
    set quarter_south [$point y]
  }
}
set quarter_east [ord::dbu_to_microns $quarter_east]
set quarter_south [ord::dbu_to_microns $quarter_south]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# sram bank
# Two columns by four rows. Rows 1 and 2 face the pin channel of sector_buffers channel 0, and
# rows 3 and 4 that of channel 1, so the four SRAMs of a channel share its mouth registers. The
# upper row of a pair keeps its pins on the south edge (R0), the lower row is mirrored (MX).
set sram_width 416.64
set sram_height 118.78
set channel 80.0
set margin 10.0
set row_pitch 3.78
set site 0.48

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  utl::error FLW 921 "Expected 8 SRAMs, found [llength $srams]."
}

# rows from the north core edge: bottom y of each row, snapped down to the row grid
set row_tops [list \
  [expr {$core_north - $margin}] \
  [expr {$core_north - $margin - $sram_height - $channel}] \
  [expr {$core_north - 2 * $margin - 2 * $sram_height - $channel}] \
  [expr {$core_north - 2 * $margin - 3 * $sram_height - 2 * $channel}]]
set row_bottoms {}
foreach top $row_tops {
  set bottom [expr {$top - $sram_height}]
  lappend row_bottoms [expr {$core_south + floor(($bottom - $core_south) / $row_pitch) * $row_pitch}]
}
set column_wests [list \
  [expr {$core_west + ceil($margin / $site) * $site}] \
  [expr {$core_west + ceil((2 * $margin + $sram_width) / $site) * $site}]]

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {channel\\?\[(\d)\\?\]\.bank\\?\[(\d)\\?\]} $name -> channel_index bank_index]} {
    utl::error FLW 922 "$name does not name its channel and bank."
  }
  set row [expr {2 * $channel_index + $bank_index / 2}]
  set column [expr {$bank_index % 2}]
  set orientation [expr {$row % 2 == 0 ? "R0" : "MX"}]
  set x [lindex $column_wests $column]
  set y [lindex $row_bottoms $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set spare [expr {[lindex $row_bottoms 3] - $margin - $quarter_south}]
utl::info FLW 923 [format "SRAM bank placed, %.2f um to spare above the notch." $spare]
if {$spare < 20} {
  utl::error FLW 924 [format "The bank leaves %.2f um above the notch, less than 20 um." $spare]
}
if {[lindex $column_wests 1] + $sram_width + $margin > $quarter_east} {
  utl::error FLW 925 "The bank is wider than the northwest quarter."
}
