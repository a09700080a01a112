# Wires are compared as the database stores them (path points and extensions, vias, patches
# and rules), so a net whose shapes are equal but written in another order of paths still
# matches, while one rewritten with other points counts as changed.

proc add_shape {shapes layer item} {
  upvar $shapes layer_shapes
  dict lappend layer_shapes $layer $item
}

# shapes of one net's signal wire and special wiring, by layer
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    set rule ""
    set points {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $opcode \
        $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
          set layer [[$decoder getLayer] getName]
          set last {}
          set rule ""
          if {$opcode == $odb::dbWireDecoder_JUNCTION} {
            # a branch starts at the point or via that it names
            set last [dict get $points [$decoder getJunctionValue]]
          }
        } \
        $odb::dbWireDecoder_RULE {
          set rule [[[$decoder getRule] getNonDefaultRule] getName]
        } \
        $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
          set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
          if {[llength $last] > 0} {
            add_shape shapes $layer [list segment {*}$last {*}$point $rule]
          }
          set last $point
          dict set points [$decoder getJunctionId] $point
        } \
        $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
          set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          set bottom [$via getBottomLayer]
          foreach via_layer [list $bottom [$bottom getUpperLayer] [$via getTopLayer]] {
            add_shape shapes [$via_layer getName] [list via [$via getName] {*}[lrange $last 0 1]]
          }
          set layer [expr {$layer eq [$bottom getName] ? [[$via getTopLayer] getName] : [$bottom getName]}]
          set last [lrange $last 0 1]
          dict set points [$decoder getJunctionId] $last
        } \
        $odb::dbWireDecoder_RECT {
          # the decoder's rectangle takes references that Tcl cannot pass, so the offsets are
          # read from the wire's own entries
          set id [$decoder getJunctionId]
          set offsets {}
          foreach offset {0 1 2 3} {
            lappend offsets [$wire getData [expr {$id + $offset}]]
          }
          add_shape shapes $layer [list patch {*}[lrange $last 0 1] {*}$offsets]
        }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set bottom [$via getBottomLayer]
        foreach via_layer [list $bottom [$bottom getUpperLayer] [$via getTopLayer]] {
          add_shape shapes [$via_layer getName] [list special_via [$via getName] {*}$rectangle]
        }
      } else {
        add_shape shapes [[$box getTechLayer] getName] [list special {*}$rectangle [$box getWireShapeType]]
      }
    }
  }
  dict map {layer items} $shapes {lsort $items}
}

proc open_database {path} {
  if {[file extension $path] ne ".odb"} {
    utl::error FLW 890 "$path: route_compare.tcl reads .odb databases only."
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  [$database getChip] getBlock
}

set start [clock milliseconds]
set before [open_database $::env(COMPARE_BEFORE)]
set after [open_database $::env(COMPARE_AFTER)]
set changed {}
if {[info exists ::env(COMPARE_NETS)] && $::env(COMPARE_NETS) ne ""} {
  set stream [open $::env(COMPARE_NETS)]
  foreach name [split [read $stream] \n] {
    if {[string trim $name] ne ""} {
      dict set changed [string trim $name] 1
    }
  }
  close $stream
}

# every routing and cut layer, bottom up
set layers {}
foreach layer [[[$before getDataBase] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set layers [$layer getName] 0
  }
}

# nets by name
set names {}
foreach block [list $before $after] {
  foreach net [$block getNets] {
    dict set names [$net getName] 1
  }
}
set differing {}
set unexpected 0
dict for {name _} $names {
  set old [$before findNet $name]
  set new [$after findNet $name]
  set old_shapes [expr {$old eq "NULL" ? {} : [net_shapes $old]}]
  set new_shapes [expr {$new eq "NULL" ? {} : [net_shapes $new]}]
  if {$old_shapes eq $new_shapes} continue
  set net_layers {}
  foreach layer [lsort -unique [concat [dict keys $old_shapes] [dict keys $new_shapes]]] {
    set old_items [expr {[dict exists $old_shapes $layer] ? [dict get $old_shapes $layer] : {}}]
    set new_items [expr {[dict exists $new_shapes $layer] ? [dict get $new_shapes $layer] : {}}]
    if {$old_items ne $new_items} {
      dict incr layers $layer
      lappend net_layers $layer
    }
  }
  set expected [dict exists $changed $name]
  if {!$expected} {
    incr unexpected
  }
  set state [expr {$old eq "NULL" ? "added" : $new eq "NULL" ? "removed" : "rewired"}]
  puts [format "net %-50s %-8s %-10s %s" $name $state [expr {$expected ? "listed" : "NOT LISTED"}] [join $net_layers ,]]
  lappend differing $name
}

# cells and fill; a renamed instance (an ECO names the spares it takes after their registers)
# is found under its new name, from lines 'ID NEW_NAME OLD_NAME ...' of COMPARE_RENAMED
set renamed {}
if {[info exists ::env(COMPARE_RENAMED)] && $::env(COMPARE_RENAMED) ne ""} {
  set stream [open $::env(COMPARE_RENAMED)]
  foreach line [split [read $stream] \n] {
    # split on blanks, not as a Tcl list, so that the escapes in the names stay
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 3 && [lindex $fields 1] ne [lindex $fields 2]} {
      dict set renamed [lindex $fields 2] [lindex $fields 1]
    }
  }
  close $stream
}
set moved 0
foreach inst [$before getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  set other [$after findInst $name]
  if {$other eq "NULL" || [[$inst getMaster] getName] ne [[$other getMaster] getName]
      || [$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    incr moved
    if {$moved <= 20} {
      puts "instance [$inst getName] differs"
    }
  }
}

puts ""
puts [format "%-10s %s" layer "nets with changed shapes"]
dict for {layer count} $layers {
  puts [format "%-10s %d%s" $layer $count [expr {$count > 0 ? "  changed" : ""}]]
}
puts ""
puts "[llength $differing] nets differ, $unexpected of them not in the changed list"
puts "[llength [$before getInsts]] instances before, [llength [$after getInsts]] after, $moved moved, resized or removed"
puts [format "compare took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$unexpected > 0 || $moved > 0 || [llength [$before getInsts]] != [llength [$after getInsts]]} {
  puts "route_compare: FAIL"
  exit 1
}
puts "route_compare: PASS"
