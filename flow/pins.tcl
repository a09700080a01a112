set block [ord::get_db_block]
set die [$block getDieArea]

# inner corner of the L, where the south and west edges of the die begin
set points [[$block getDieAreaPolygon] getPoints]
set corner_x [$die xMax]
set corner_y [$die yMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point y] == [$die yMin] && [$point x] < $corner_x} {
    set corner_x [$point x]
  }
  if {[$point x] == [$die xMin] && [$point y] < $corner_y} {
    set corner_y [$point y]
  }
}
set corner_x [ord::dbu_to_microns $corner_x]
set corner_y [ord::dbu_to_microns $corner_y]
set east [ord::dbu_to_microns [$die xMax]]
set north [ord::dbu_to_microns [$die yMax]]

# Pins on a north or south edge use Metal2 on its 0.48 um tracks, pins on an east edge Metal3 on
# its 0.42 um tracks. Each pin is 1 um deep and lies inside the die.
set pitch_x [expr {10 * 0.48}]
set pitch_y [expr {10 * 0.42}]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Places a row of pins from a start point, one pitch apart, with step -1 or 1 along the edge.
proc place_row {names edge fixed start step} {
  upvar pitch_x pitch_x pitch_y pitch_y
  set index 0
  foreach name $names {
    if {$edge in {north notch_north}} {
      set x [expr {round(($start + $step * $index * $pitch_x) / 0.48) * 0.48}]
      set y [expr {$edge eq "north" ? $fixed - 0.5 : $fixed + 0.5}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0}
    } else {
      set y [expr {round(($start + $step * $index * $pitch_y) / 0.42) * 0.42}]
      set x [expr {$edge eq "east" ? $fixed - 0.5 : $fixed + 0.5}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.0 0.2}
    }
    incr index
  }
}

# flash stream, on the notch's north inner edge, going west from the corner
set flash [concat fs_tvalid fs_tlast [bits fs_tdata 16] fs_tready]
place_row $flash notch_north $corner_y [expr {$corner_x - 20}] -1

# verdict, on the notch's east inner edge, going south from the corner
place_row {fs_verdict_valid fs_verdict_dirty} notch_east $corner_x [expr {$corner_y - 20}] -1

# host stream, on the east edge around its middle
set host [concat hs_tready hs_tvalid hs_tlast [bits hs_tuser 6] [bits hs_tdata 32]]
place_row $host east $east [expr {$north / 2 - [llength $host] * $pitch_y / 2}] 1

# register port, clocks, resets and test pins, on the north edge around its middle
set central [concat [bits rp_wdata 32] [bits rp_addr 6] rp_write rp_req \
  reg_rst_n reg_clk {scan_in[7]} {scan_out[7]} scan_mode scan_en core_clk core_rst_n \
  rp_ack [bits rp_rdata 32]]
set central_start [expr {$east / 2 - [llength $central] * $pitch_x / 2}]
place_row $central north $north $central_start 1

# Chains 0 to 6 run south and back north in columns from west to east, so each pair of chain
# pins sits above its column. A pair that would fall on the central group moves beside it.
set central_end [expr {$central_start + [llength $central] * $pitch_x}]
for {set chain 0} {$chain < 7} {incr chain} {
  set x [expr {$east * ($chain + 0.5) / 7}]
  if {$x > $central_start - 2 * $pitch_x && $x < $central_end + $pitch_x} {
    set x [expr {$x < $east / 2 ? $central_start - 3 * $pitch_x : $central_end + $pitch_x}]
  }
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north $north $x 1
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 911 "Pins without a place: $unplaced"
}
