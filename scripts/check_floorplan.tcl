set failures 0
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# true if the two boxes share some area, not only an edge
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {object} {
  return [rect [$object getBBox]]
}

proc rect {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# inner corner of an L notched at its southwest, where its south and west edges begin
proc inner_corner {polygon bound} {
  set points [$polygon getPoints]
  set x [$bound xMax]
  set y [$bound yMax]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point y] == [$bound yMin] && [$point x] < $x} {
      set x [$point x]
    }
    if {[$point x] == [$bound xMin] && [$point y] < $y} {
      set y [$point y]
    }
  }
  return [list $x $y]
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc macro_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# loads of a net, looking through buffers and delay cells
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the block clock behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# floorplan utilization, cells as the floorplan step left them
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_cells [cell_area $floorplan_block]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams $inst
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_corner [inner_corner [$block getDieAreaPolygon] $die]
set core_corner [inner_corner [$block getCoreAreaPolygon] $core]
lassign $die_corner notch_x notch_y
lassign $core_corner core_notch_x core_notch_y
check [expr {$notch_x > [$die xMin] && $notch_y > [$die yMin] && $core_notch_x > [$core xMin] && $core_notch_y > [$core yMin]}] \
  "die and core are notched at their southwest corner"
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set aspect [expr {double($core_width) / $core_height}]
check [expr {abs($aspect - 1.6) < 0.05}] "core box aspect [format %.3f $aspect] (1.6)"
check [expr {abs(($core_notch_x - [$core xMin]) - $core_width / 2.0) < 0.01 * $core_width
  && abs(($core_notch_y - [$core yMin]) - $core_height / 2.0) < 0.01 * $core_height}] \
  "notch is the southwest quarter of the core, corner at [um $core_notch_x] [um $core_notch_y]"
set notch [list [$die xMin] [$die yMin] $notch_x $notch_y]

# planted faults, to show that the check fails
if {$fault eq "moved_macro"} {
  set lowest [lindex [lsort -integer -index 1 [lmap inst $srams {list $inst [lindex [box $inst] 1]}]] 0 0]
  set target [expr {$core_notch_y + [ord::microns_to_dbu 5]}]
  $lowest setPlacementStatus PLACED
  $lowest setOrient R0
  lassign [$lowest getLocation] x y
  $lowest setLocation $x [expr {$y + $target - [lindex [box $lowest] 1]}]
  puts "fault: [$lowest getName] moved to 5 um above the notch and turned to R0"
} elseif {$fault ne ""} {
  error "unknown fault $fault"
}

# utilization over the L
set l_area [expr {double($core_width) * $core_height - double($core_notch_x - [$core xMin]) * ($core_notch_y - [$core yMin])}]
set utilization [expr {100.0 * ($floorplan_cells + [macro_area $floorplan_block]) / $l_area}]
check [expr {abs($utilization - 46.0) <= 1.0}] "utilization over the L at floorplan [format %.1f $utilization]% (46 +- 1)"
set placed_utilization [expr {100.0 * ([cell_area $block] + [macro_area $block]) / $l_area}]
puts "INFO utilization over the L of $::env(PLACED_DB), fill left out, [format %.1f $placed_utilization]%"

# notch
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [box $inst] $notch]} {
    lappend inside [$inst getName]
  }
}
check [expr {[llength $inside] == 0}] "no cell in the notch ([llength $inside] found [lrange $inside 0 4])"
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box $row] $notch]} {
    incr rows_inside
  }
}
check [expr {$rows_inside == 0}] "no row in the notch ($rows_inside found)"
set shapes_inside 0
set routed_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $notch]} {
        incr shapes_inside
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
check [expr {$shapes_inside == 0}] "no strap in the notch ($shapes_inside found)"

# OpenROAD's Tcl gives no access to the shapes of a routed wire, so routed signal nets are held
# out of the notch only by the routing blockage checked below.
if {$routed_nets > 0} {
  puts "INFO $routed_nets routed signal nets not tested against the notch, the routing blockage keeps them out"
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [box $blockage] eq $notch} {
    set placement_blocked 1
  }
}
check $placement_blocked "hard placement blockage over the notch"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[box $obstruction] eq $notch} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
check [expr {[llength $open_layers] == 0}] "routing blockage over the notch on every layer (open: $open_layers)"

# sram bank
check [expr {[llength $srams] == 8}] "eight SRAMs ([llength $srams])"
set quarter [list [$core xMin] $core_notch_y $core_notch_x [$core yMax]]
foreach inst $srams {
  set name [$inst getName]
  lassign [box $inst] x0 y0 x1 y1
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  check [expr {$x0 % $grid == 0 && $y0 % $grid == 0}] "$name on the manufacturing grid"
  check [expr {$x0 >= [lindex $quarter 0] && $y0 >= [lindex $quarter 1] && $x1 <= [lindex $quarter 2] && $y1 <= [lindex $quarter 3]}] \
    "$name inside the northwest quarter"
  foreach other $srams {
    if {$other ne $inst && [overlaps [box $inst] [box $other]]} {
      check 0 "$name clear of [$other getName]"
    }
  }

  # R0 keeps the pins on the south edge, MX turns them north; either way a mirrored partner
  # must face them across a channel of about 80 um.
  set orient [$inst getOrient]
  set partner ""
  foreach other $srams {
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$ox0 != $x0} continue
    if {$orient eq "R0" && [$other getOrient] eq "MX" && $oy1 < $y0} {
      set gap [expr {$y0 - $oy1}]
    } elseif {$orient eq "MX" && [$other getOrient] eq "R0" && $oy0 > $y1} {
      set gap [expr {$oy0 - $y1}]
    } else {
      continue
    }
    if {$gap >= [ord::microns_to_dbu 70] && $gap <= [ord::microns_to_dbu 90]} {
      set partner "[$other getName] across [um $gap] um"
    }
  }
  check [expr {$orient in {R0 MX} && $partner ne ""}] "$name ($orient) faces its pin channel: $partner"
}

# channel mouths open east: nothing but rows between the bank and the quarter's east edge
set bank_east [tcl::mathfunc::max {*}[lmap inst $srams {lindex [box $inst] 2}]]
set mouths_open 1
foreach inst $srams {
  lassign [box $inst] x0 y0 x1 y1
  foreach other $srams {
    if {[lindex [box $other] 0] > $x1 && [lindex [box $other] 0] >= $bank_east} {
      set mouths_open 0
    }
  }
}
check $mouths_open "channel mouths open to the east"

# spare height above the notch, past the 10 um margin
set bank_south [tcl::mathfunc::min {*}[lmap inst $srams {lindex [box $inst] 1}]]
set spare [expr {$bank_south - [ord::microns_to_dbu 10] - $core_notch_y}]
check [expr {$spare >= [ord::microns_to_dbu 20]}] "bank spare height [um $spare] um (20 at least)"

# halos
set halo [ord::microns_to_dbu 10]
set in_halo {}
foreach inst $srams {
  lassign [box $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    if {[overlaps [box $cell] $keepout]} {
      lappend in_halo [$cell getName]
    }
  }
}
check [expr {[llength $in_halo] == 0}] "10 um SRAM halos clear of cells ([llength $in_halo] found [lrange $in_halo 0 4])"

# pins by side
proc side {bpin_box die notch_x notch_y} {
  lassign $bpin_box x0 y0 x1 y1
  if {$y1 == [$die yMax]} { return north }
  if {$x1 == [$die xMax]} { return east }
  if {$y0 == $notch_y && $x1 <= $notch_x} { return notch_north }
  if {$x0 == $notch_x && $y1 <= $notch_y} { return notch_east }
  return other
}
set near [ord::microns_to_dbu 200]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [concat {*}[lmap bpin $bpins {lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}}]]]
    check [expr {[llength $bpins] > 0 && $layers eq "TopMetal1"}] "$name pins on TopMetal1 only ($layers)"
    continue
  }
  incr signal_pins
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend misplaced "$name (not one shape)"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set where [side [rect $shape] $die $notch_x $notch_y]
  set layer [[$shape getTechLayer] getName]
  switch -glob $name {
    fs_verdict_* { set expected notch_east }
    fs_* { set expected notch_north }
    hs_* { set expected east }
    default { set expected north }
  }
  set ok [expr {$where eq $expected}]
  if {$expected eq "notch_north"} {
    set ok [expr {$ok && $notch_x - [$shape xMax] <= $near}]
  } elseif {$expected eq "notch_east"} {
    set ok [expr {$ok && $notch_y - [$shape yMax] <= $near}]
  }
  set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$where in {north notch_north}} {
    set on_track [expr {$layer eq "Metal2" && $centre_x % [ord::microns_to_dbu 0.48] == 0}]
  } else {
    set on_track [expr {$layer eq "Metal3" && $centre_y % [ord::microns_to_dbu 0.42] == 0}]
  }
  if {!$ok || !$on_track} {
    lappend misplaced "$name ($where, $layer)"
  }
}
check [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins on their sides and tracks, flash pins within 200 um of the inner corner (wrong: [lrange $misplaced 0 7])"

# layers
set settings [open flow/config.mk]
set config [read $settings]
close $settings
check [regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $config] "flow routes signals up to Metal5"
check [regexp -line {^export MIN_ROUTING_LAYER = Metal2$} $config] "flow routes signals from Metal2"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
check [expr {$top_shapes == 0}] "nothing on TopMetal2 ($top_shapes shapes)"
if {$routed_nets > 0} {
  puts "INFO routed signal wires not tested for their layers here, sign-off's routing check judges them"
}

# scan chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    dict set flops $inst 1
  } elseif {[regexp {^sg13g2_(dfrbp|dllr|dlhr|dlhq)} $master]} {
    lappend plain [$inst getName]
  }
}
check [expr {[llength $plain] == 0}] "every flip-flop is a scan flip-flop ([llength $plain] plain: [lrange $plain 0 4])"
set scan_en [[$block findBTerm scan_en] getNet]
set enabled {}
foreach load [loads_through_buffers $scan_en] {
  if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
    dict set enabled [$load getInst] 1
  }
}
set gates_off 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![dict exists $enabled $inst]} {
    incr gates_off
  }
}
set flops_off [llength [lmap inst [dict keys $flops] {if {[dict exists $enabled $inst]} continue; set inst}]]
check [expr {$flops_off == 0 && $gates_off == 0}] "scan_en reaches every scan flip-flop and clock gate ($flops_off flip-flops, $gates_off gates left out)"

set visited {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set ended 0
  while {1} {
    set next {}
    set reaches_out 0
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set reaches_out 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0 && $reaches_out} {
      set ended 1
      break
    }
    if {[llength $next] != 1 || [dict exists $visited [lindex $next 0]]} break
    set inst [lindex $next 0]
    dict set visited $inst 1
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  set roots [lsort -unique [lmap inst $members {clock_root [$inst findITerm CLK]}]]
  set expected [expr {$chain == 7 ? "reg_clk" : "core_clk"}]
  set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
  check [expr {$ended && $roots eq $expected && ![string match *stage1\$* $last]}] \
    "chain $chain: [llength $members] flip-flops on $roots from scan_in to scan_out, last [string range $last 0 60]"
  lappend lengths [llength $members]
}
set unchained [expr {[dict size $flops] - [dict size $visited]}]
check [expr {$unchained == 0}] "every scan flip-flop on one chain ($unchained left out)"

# a synchronizer's first stage feeds its second stage alone
set shared {}
foreach inst [dict keys $flops] {
  if {![string match *stage1\$* [$inst getName]]} continue
  set targets [lsort -unique [lmap load [loads_through_buffers [[$inst findITerm Q] getNet]] {
    if {[string match *BTerm* $load]} { set load } else { $load getInst }
  }]]
  if {[llength $targets] != 1} {
    lappend shared [$inst getName]
  }
}
check [expr {[llength $shared] == 0}] "synchronizer first stages feed their second stage alone ([llength $shared] do not: [lrange $shared 0 2])"

puts "INFO chain lengths $lengths"
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
