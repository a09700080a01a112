# Routing keep-outs over the output pins of the spare gates
# A spare gate's output is open in the base, so the router is free to run Metal2 over it, and a
# metal-only change that holds every other wire then cannot reach the pin. A patch built on an
# earlier base passed over such spares and took ones further away, which cost about 3 ns of setup
# slack (record Revision A1). Before global routing, each spare gate gets a Metal2 obstruction over
# the largest part of its output pin that lies 0.36 um clear of its input pins (Metal2 spacing
# beside a via pad on an input), so that a change can always drop a via onto the pin. Metal3 is
# left free: with Metal3 obstructions over the outputs as well, a tie net jogged around one on
# Metal3 came out of extraction in two parts, its branches meeting at a point that the DEF's order
# leaves unjoined. The keep-outs are released after detailed routing (flow/post_route.tcl), so
# the routed database holds none of them.

proc spare_keepout_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master] || [string match sg13g2_sdfrbp* $master] || [string match sg13g2_slgcp* $master]} continue
    lappend cells $inst
  }
  return $cells
}

# The largest part of the output pin's Metal1 shapes that lies clear of every input pin by the
# margin, in x or in y: a tie net's via pad on an input pin must keep Metal2 spacing from it.
proc subtract_box {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut a1 b1 a2 b2
  if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} {
    return [list $box]
  }
  set pieces {}
  if {$a1 > $x1} {lappend pieces [list $x1 $y1 $a1 $y2]}
  if {$a2 < $x2} {lappend pieces [list $a2 $y1 $x2 $y2]}
  if {$b1 > $y1} {lappend pieces [list $x1 $y1 $x2 $b1]}
  if {$b2 < $y2} {lappend pieces [list $x1 $b2 $x2 $y2]}
  return $pieces
}

proc spare_output_patch {inst out} {
  set margin [ord::microns_to_dbu 0.36]
  set least [ord::microns_to_dbu 0.2]
  set cuts {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} continue
    set in [$pin getBBox]
    lappend cuts [list [expr {[$in xMin] - $margin}] [expr {[$in yMin] - $margin}] \
      [expr {[$in xMax] + $margin}] [expr {[$in yMax] + $margin}]]
  }
  set pieces {}
  foreach shape [$out getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne "Metal1"} continue
    lappend pieces [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach cut $cuts {
    set next {}
    foreach piece $pieces {
      lappend next {*}[subtract_box $piece $cut]
    }
    set pieces $next
  }
  set best ""
  set best_area 0
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$x2 - $x1 < $least || $y2 - $y1 < $least} continue
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    if {$area > $best_area} {
      set best $piece
      set best_area $area
    }
  }
  return $best
}

proc spare_keepouts_create {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal2 [$tech findLayer Metal2]
  set columns 0
  set tops 0
  foreach inst [spare_keepout_cells] {
    set cell [$inst getBBox]
    foreach out [$inst getITerms] {
      if {[[$out getMTerm] getIoType] ne "OUTPUT"} continue
      set piece [spare_output_patch $inst $out]
      if {$piece ne ""} {
        odb::dbObstruction_create $block $metal2 {*}$piece
        incr columns
      }
      incr tops
    }
  }
  if {!$tops} {
    utl::error FLW 970 "No spare gate found for the routing keep-outs."
  }
  utl::info FLW 971 "Spare keep-outs: Metal2 pads over $columns of $tops spare outputs."
}

# Every keep-out lies within a micron of its spare; the notch's obstructions and any other stay.
proc spare_keepouts_release {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1]
  set boxes {}
  foreach inst [spare_keepout_cells] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set released 0
  foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} continue
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} continue
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        odb::dbObstruction_destroy $obstruction
        incr released
        break
      }
    }
  }
  utl::info FLW 972 "Spare keep-outs: $released released after detailed routing."
}
