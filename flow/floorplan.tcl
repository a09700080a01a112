set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# notch
# The southwest quarter belongs to the flash sequencer. The die polygon already leaves it without
# rows, and the blockages below keep the placer, the grid and the router out of it as well.
set die [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point y] == [$die yMin] && [$point x] < $notch_x} {
    set notch_x [$point x]
  }
  if {[$point x] == [$die xMin] && [$point y] < $notch_y} {
    set notch_y [$point y]
  }
}
if {$notch_x == [$die xMin] || $notch_y == [$die yMin]} {
  utl::error FLW 901 "The die has no notch at its southwest corner, so it is not the L outline."
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] $notch_x $notch_y
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $notch_x $notch_y
  }
}
utl::info FLW 902 "Notch ([ord::dbu_to_microns $notch_x] x [ord::dbu_to_microns $notch_y] um) blocked for cells and routing."
