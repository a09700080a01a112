# SRAM placements and supply wiring of one database, one sorted line per object
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set lines {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set location [$inst getLocation]
  lappend lines [format "sram %s %s %d %d %s %s" [$inst getName] [$master getName] \
    [lindex $location 0] [lindex $location 1] [$inst getOrient] [$inst getPlacementStatus]]
}

# every special wire and via of the supply nets, the straps on Metal5 and TopMetal1 among them
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [$box getWireShapeType]
      set rect [format "%d %d %d %d" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend lines "via [$net getName] [$via getName] $rect $shape"
      } else {
        lappend lines "wire [$net getName] [[$box getTechLayer] getName] $rect $shape"
      }
    }
  }
}

set out [open $::env(FROZEN_DUMP) w]
foreach line [lsort $lines] {
  puts $out $line
}
close $out
puts "frozen dump: [llength $lines] lines from $::env(FROZEN_DB)"
