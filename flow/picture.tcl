read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

proc emit {out kind shape} {
  puts $out "$kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

# outline
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend outline [[$points get $i] x] [[$points get $i] y]
}
puts $out "die $outline"

# cells by top-level unit
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    emit $out macro [$inst getBBox]
  } else {
    set unit [lindex [split [$inst getName] /] 0]
    if {[llength [split [$inst getName] /]] == 1} {
      set unit top
    }
    emit $out "cell_$unit" [$inst getBBox]
  }
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      emit $out pin $shape
    }
  }
}
close $out
