# cells, flip-flops and clock gates by top-level unit of one database
read_db $::env(UNIT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  set master [[$inst getMaster] getName]
  dict incr cells $unit
  dict incr flops $unit [string match "sg13g2_*df*" $master]
  dict incr gates $unit [string match "sg13g2_*lgcp*" $master]
  dict incr macros $unit [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

puts [format "%-20s %8s %8s %6s %6s" unit cells flops gates macros]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-20s %8d %8d %6d %6d" $unit [dict get $cells $unit] [dict get $flops $unit] \
    [dict get $gates $unit] [dict get $macros $unit]]
}
