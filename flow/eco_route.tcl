set work $::env(OBJECTS_DIR)/eco_route
file mkdir $work $::env(REPORTS_DIR)

proc elapsed {step start} {
  utl::info FLW 870 [format "%s: %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Copies a routed wire into a net of another database of the same technology. Layers, vias and
# rules are found by name, and a block via that the target lacks is created with the same shapes.
proc copy_wire {source target_net} {
  set block [$target_net getBlock]
  set tech [[$block getDataBase] getTech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $target_net]
  set ids {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set rule {}
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set source_rule [$decoder getRule]
          set rule [[$block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]] getLayerRule $layer]
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
          $encoder newPath $layer $type {*}$rule
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
          $encoder newPath [dict get $ids [$decoder getJunctionValue]] $type {*}$rule
        } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
          $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] $layer $type
        } else {
          $encoder newPathVirtualWire [dict get $ids [$decoder getJunctionValue]] $layer $type
        }
      } \
      $odb::dbWireDecoder_POINT {
        dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set ids [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_VIA {
        set source_via [$decoder getVia]
        set via [$block findVia [$source_via getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block [$source_via getName]]
          foreach box [$source_via getBoxes] {
            odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] \
              [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        dict set ids [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        # the decoder's rectangle takes references that Tcl cannot pass, so the four offsets
        # are read from the wire's own entries
        set id [$decoder getJunctionId]
        $encoder addRect [$source getData $id] [$source getData [expr {$id + 1}]] \
          [$source getData [expr {$id + 2}]] [$source getData [expr {$id + 3}]]
      } \
      $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } \
      default {
        utl::error FLW 871 "Net [$target_net getName]: wire opcode $opcode is not handled."
      }
  }
  $encoder end
}

# wire length in um, and the metal and cut layers bottom up
proc wire_summary {wire} {
  set length 0
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getNumber] [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach layer [list [$via getBottomLayer] [[$via getBottomLayer] getUpperLayer] [$via getTopLayer]] {
        dict set layers [$layer getNumber] [$layer getName]
      }
    }
  }
  list [ord::dbu_to_microns $length] [join [dict values [lsort -integer -stride 2 $layers]] ,]
}

# patched database
# It stays in a database of its own, apart from the routing session, and takes back only the
# wires of the changed nets, so that every other shape and the design's hierarchy are kept.
set start [clock milliseconds]
set patched [odb::dbDatabase_create]
odb::read_db $patched $::env(ECO_ROUTE_DB)
set patched_block [[$patched getChip] getBlock]
set patched_tech [$patched getTech]

set changed {}
set stream [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $stream] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$patched_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 872 "Changed net $name is not in $::env(ECO_ROUTE_DB)."
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 873 "Changed net $name is a supply or special net."
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 874 "Changed net $name still has its wire."
  }
  lappend changed $name
}
close $stream
if {[llength $changed] == 0} {
  utl::error FLW 875 "No changed nets in $::env(ECO_ROUTE_NETS)."
}
odb::write_def $patched_block $work/patched.def

# widths, vias and rules for def_hold.py
set stream [open $work/tech.txt w]
foreach layer [$patched_tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $stream "layer [$layer getName] [$layer getWidth]"
  }
}
foreach via [concat [$patched_tech getVias] [$patched_block getVias]] {
  puts $stream "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
foreach rule [concat [$patched_tech getNonDefaultRules] [$patched_block getNonDefaultRules]] {
  foreach layer [$patched_tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer getType] eq "ROUTING"} {
      puts $stream "rule [$rule getName] [$layer getName] [$layer_rule getWidth]"
    }
  }
}
close $stream
elapsed "patched database read and written as DEF" $start

# every other net held as special wiring
set start [clock milliseconds]
exec python3 [file dirname [file normalize [info script]]]/../scripts/def_hold.py --tech $work/tech.txt \
  --nets $::env(ECO_ROUTE_NETS) $work/patched.def $work/hold.def >@ stdout
elapsed "nets held" $start

# routing session from the DEF
# The router has crashed on a database whose nets were made special in place, so the held nets
# come in through the DEF.
set start [clock milliseconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $work/hold.def
set block [ord::get_db_block]
elapsed "routing session read" $start

# global route of the changed nets
# The held wires are obstructions here, so the layer adjustments of the flow would count their
# tracks twice and are left out.
set top_layer Metal3
if {[info exists ::env(ECO_ROUTE_LAYER)] && $::env(ECO_ROUTE_LAYER) ne ""} {
  set top_layer $::env(ECO_ROUTE_LAYER)
}
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set start [clock milliseconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt -verbose
repair_antennas -jumper_only
elapsed "global route" $start

# detailed route
set start [clock milliseconds]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {[info exists ::env(ECO_ROUTE_DRC)] && $::env(ECO_ROUTE_DRC) ne ""} {
  set drc_report $::env(ECO_ROUTE_DRC)
}
set iterations 64
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route -droute_end_iter $iterations \
  -output_drc $drc_report -output_maze $work/maze.log -verbose 1
elapsed "detailed route" $start

# Only the changed nets are regular nets here, so the antenna check covers exactly the patch.
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log]
utl::info FLW 876 "Patch routing: $violations detailed-route violations, $antennas nets over the antenna rules."
if {$violations > 0} {
  utl::error FLW 877 "The detailed router left $violations violations, see $drc_report."
}
if {$antennas > 0} {
  utl::error FLW 878 "$antennas changed nets break the antenna rules, see $::env(REPORTS_DIR)/eco_route_antennas.log."
}

# wires back into the patched database
set start [clock milliseconds]
set unrouted {}
set too_high {}
set stream [open $::env(REPORTS_DIR)/eco_route_nets.rpt w]
puts $stream [format "%-60s %10s %s" net length_um layers]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  lassign [wire_summary $wire] length layers
  foreach layer [split $layers ,] {
    if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level} {
      lappend too_high $name
    }
  }
  copy_wire $wire [$patched_block findNet $name]
  puts $stream [format "%-60s %10.2f %s" $name $length $layers]
}
close $stream
if {[llength $unrouted] > 0} {
  utl::error FLW 879 "Changed nets left unrouted: [join $unrouted]"
}
if {[llength $too_high] > 0} {
  utl::error FLW 880 "Changed nets routed above $top_layer: [join [lsort -unique $too_high]]"
}
odb::write_db $patched $::env(ECO_ROUTE_RESULT)
elapsed "wires copied and database written" $start
