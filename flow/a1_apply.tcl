package require json

read_db $::env(A1_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(A1_PATCH)]
set patch [json::json2dict [read $file]]
close $file

proc fail {message} {
  utl::error FLW 960 $message
}

# The database escapes brackets in instance and net names, the netlists don't.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "instance $name is not in the database"
  }
  return $inst
}

proc find_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  fail "net $name is not in the database"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_tie {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# wires above the patch's top layer, whose mask a reroute of the net would change
set ::patch_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend ::patch_layers $layer
  if {$layer eq $::env(A1_LAYER)} break
}
set ::high_layer_cost [expr {1000 * $dbu}]

proc high_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set high 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layers {}
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layers [list [[$decoder getLayer] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layers [list [[[$decoder getVia] getTopLayer] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layers [list [[[$decoder getTechVia] getTopLayer] getName]]
    }
    foreach layer $layers {
      if {[lsearch -exact $::patch_layers $layer] < 0} {
        incr high
      }
    }
  }
  return $high
}

# A reused net is routed again whole, so its length, taken as the half perimeter of its pins,
# counts toward the choice.
proc wire_length {net} {
  set points [pin_points $net]
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc pin_points {net} {
  set points {}
  foreach pin [$net getITerms] {
    lappend points [center [$pin getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc nearest_point {points x y} {
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Spares that an earlier routing attempt could not reach are passed over, and so are database
# nets (listed as net:NAME) that the router could not route again at their own pins, wherever the
# patch has an equal net to take instead.
set banned {}
set ::banned_nets {}
if {[info exists ::env(A1_BANNED)] && [file readable $::env(A1_BANNED)]} {
  set file [open $::env(A1_BANNED)]
  foreach name [split [read $file] \n] {
    if {[string match net:* $name]} {
      dict set ::banned_nets [string range $name 4 end] 1
    } elseif {$name ne ""} {
      dict set banned $name 1
    }
  }
  close $file
}

# free spares by cell, flip-flops by clock
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [dict exists $banned $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master] || $master eq "sg13g2_slgcp_1"} continue
  set unused 1
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$pin getMTerm] getName] in {SCD SCE CLK}} continue
    if {[$pin getNet] eq "NULL" || ![is_tie [$pin getNet]]} {
      set unused 0
    }
  }
  if {!$unused} continue
  if {$master eq "sg13g2_sdfrbpq_1"} {
    set key [expr {[string match spare_reg_* $name] ? "sg13g2_sdfrbpq_1:reg_clk" : "sg13g2_sdfrbpq_1:core_clk"}]
  } else {
    set key $master
  }
  dict lappend free $key $inst
}

# cells of the patch
set cells {}
foreach cell [dict get $patch cells] {
  dict set cells [dict get $cell id] $cell
}
proc cell_key {cell} {
  set type [dict get $cell type]
  if {$type eq "sg13g2_sdfrbpq_1"} {
    return $type:[dict get $cell domain]
  }
  return $type
}

# database nets that a source may use: the net itself or a proven equal one
set alternatives [dict get $patch alternatives]
proc source_nets {name} {
  set names [list $name]
  if {[dict exists $::alternatives $name]} {
    lappend names {*}[dict get $::alternatives $name]
  }
  set allowed {}
  foreach candidate $names {
    if {![dict exists $::banned_nets $candidate]} {
      lappend allowed $candidate
    }
  }
  if {[llength $allowed]} {
    set names $allowed
  }
  return [lmap candidate $names {find_net $candidate}]
}

# loads of each cell: other cells, and the rewired endpoints
set loads {}
dict for {id cell} $cells {
  dict for {pin source} [dict get $cell inputs] {
    if {[dict exists $source cell]} {
      dict lappend loads [dict get $source cell] [list cell $id]
    }
  }
}
foreach rewire [dict get $patch rewires] {
  set source [dict get $rewire source]
  set point [center [find_inst [dict get $rewire instance]]]
  if {[dict exists $source cell]} {
    dict lappend loads [dict get $source cell] [list point $point]
  }
}

# Places: each cell sits at the mean of its drivers and loads, the fixed ones at their nearest
# pin, repeated until it settles. Spares are then taken nearest first, flip-flops and the scarcer
# cells ahead of the rest, and the places are settled again around the spares taken.
set anchor_x 0
set anchor_y 0
set anchors 0
foreach rewire [dict get $patch rewires] {
  lassign [center [find_inst [dict get $rewire instance]]] x y
  incr anchor_x $x
  incr anchor_y $y
  incr anchors
}
if {!$anchors} {
  fail "the patch rewires no endpoint"
}
set position {}
dict for {id cell} $cells {
  dict set position $id [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
}

# A port buffer sits at its port.
set port_fixed {}
dict for {id cell} $cells {
  if {[dict exists $cell port]} {
    set bterms [[find_net [dict get $cell port]] getBTerms]
    if {![llength $bterms]} {
      fail "port [dict get $cell port] of $id has no pin"
    }
    set box [[lindex $bterms 0] getBBox]
    dict set position $id [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set port_fixed $id 1
  }
}

proc neighbours {id} {
  set points {}
  lassign [dict get $::position $id] x y
  dict for {pin source} [dict get $::cells $id inputs] {
    if {[dict exists $source cell]} {
      lappend points [dict get $::position [dict get $source cell]]
    } elseif {[dict exists $source net]} {
      set best ""
      foreach net [source_nets [dict get $source net]] {
        lassign [nearest_point [pin_points $net] $x $y] point distance
        if {$point ne "" && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list $point $distance]
        }
      }
      if {$best ne ""} {
        lappend points [lindex $best 0]
      }
    }
  }
  if {[dict exists $::loads $id]} {
    foreach load [dict get $::loads $id] {
      lassign $load kind value
      lappend points [expr {$kind eq "cell" ? [dict get $::position $value] : $value}]
    }
  }
  return $points
}

proc settle {fixed rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {id cell} $::cells {
      if {[dict exists $fixed $id]} continue
      set points [neighbours $id]
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set ::position $id [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

settle $port_fixed 30
set order {}
dict for {id cell} $cells {
  set key [cell_key $cell]
  set scarcity [expr {[dict exists $free $key] ? [llength [dict get $free $key]] : 0}]
  lappend order [list [expr {[string match sg13g2_sdfrbpq* $key] ? 0 : 1}] $scarcity $id]
}
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]

set assigned {}
set taken {}
foreach pass {1 2} {
  set assigned {}
  set taken {}
  foreach item $order {
    set id [lindex $item 2]
    set key [cell_key [dict get $cells $id]]
    if {![dict exists $free $key]} {
      fail "no free spare of $key for $id"
    }
    lassign [dict get $position $id] x y
    set best ""
    set best_distance 0
    foreach inst [dict get $free $key] {
      if {[dict exists $taken $inst]} continue
      lassign [center $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {[string match sg13g2_sdfrbpq* $key]} {
        set q [[$inst findITerm Q] getNet]
        set distance [expr {$distance + [wire_length $q] + ([high_layers $q] ? $::high_layer_cost : 0)}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "the free spares of $key are used up at $id"
    }
    dict set assigned $id $best
    dict set taken $best $id
    dict set position $id [center $best]
  }
  if {$pass == 1} {
    settle $port_fixed 30
  }
}

# Improvement: a patch cell moves to another free spare of its type, or trades spares with a
# patch cell of its type, wherever that shortens the patch's wires. A net costs its half
# perimeter, and each micron past 300 um costs five, since a size-1 gate drives about that much
# wire within the slew limit. A cell's inputs from database nets count as a wire to the nearest
# pin of the net, and a spare flip-flop brings the chain pins of its Q net.
set ::long_limit [expr {300 * $dbu}]
proc span_cost {points} {
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $::long_limit} {
    set span [expr {$span + 4 * ($span - $::long_limit)}]
  }
  return $span
}
set ::center_cache {}
proc spare_center {inst} {
  set name [$inst getName]
  if {![dict exists $::center_cache $name]} {
    dict set ::center_cache $name [center $inst]
  }
  dict get $::center_cache $name
}
set ::chain_cache {}
proc chain_points {inst} {
  set name [$inst getName]
  if {![dict exists $::chain_cache $name]} {
    set points {}
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
          if {[$pin getInst] ne $inst} {
            lappend points [center [$pin getInst]]
          }
        }
      }
    }
    dict set ::chain_cache $name $points
  }
  dict get $::chain_cache $name
}
set ::net_points_cache {}
proc source_points {name} {
  if {![dict exists $::net_points_cache $name]} {
    set points {}
    foreach net [source_nets $name] {
      lappend points {*}[pin_points $net]
    }
    dict set ::net_points_cache $name $points
  }
  dict get $::net_points_cache $name
}
proc out_cost {id} {
  set inst [dict get $::assigned $id]
  set points [list [spare_center $inst] {*}[chain_points $inst]]
  if {[dict exists $::loads $id]} {
    foreach load [dict get $::loads $id] {
      lassign $load kind value
      lappend points [expr {$kind eq "cell" ? [spare_center [dict get $::assigned $value]] : $value}]
    }
  }
  span_cost $points
}
proc in_cost {id} {
  lassign [spare_center [dict get $::assigned $id]] x y
  set cost 0
  dict for {pin source} [dict get $::cells $id inputs] {
    if {[dict exists $source net]} {
      lassign [nearest_point [source_points [dict get $source net]] $x $y] point distance
      if {$point ne ""} {
        set cost [expr {$cost + [span_cost [list [list $x $y] $point]]}]
      }
    }
  }
  return $cost
}
proc terms {ids} {
  set result {}
  foreach id $ids {
    dict set result out:$id 1
    dict set result in:$id 1
    dict for {pin source} [dict get $::cells $id inputs] {
      if {[dict exists $source cell]} {
        dict set result out:[dict get $source cell] 1
      }
    }
  }
  dict keys $result
}
proc terms_cost {terms} {
  set cost 0
  foreach term $terms {
    lassign [split $term :] kind id
    set cost [expr {$cost + ($kind eq "out" ? [out_cost $id] : [in_cost $id])}]
  }
  return $cost
}
proc total_cost {} {
  set cost 0
  foreach id [dict keys $::cells] {
    set cost [expr {$cost + [out_cost $id] + [in_cost $id]}]
  }
  return $cost
}
set reach [expr {800 * $dbu}]
utl::info FLW 963 "A1 patch: spare choice costs [expr {[total_cost] / $dbu}] um before improvement."
for {set round 1} {$round <= 20} {incr round} {
  set moves 0
  foreach id [lsort -dictionary [dict keys $cells]] {
    set key [cell_key [dict get $cells $id]]
    set inst [dict get $assigned $id]
    lassign [spare_center $inst] x y
    set best ""
    set best_delta [expr {-1 * $dbu}]
    foreach candidate [dict get $free $key] {
      if {$candidate eq $inst} continue
      lassign [spare_center $candidate] cx cy
      if {abs($cx - $x) + abs($cy - $y) > $reach} continue
      set other [expr {[dict exists $taken $candidate] ? [dict get $taken $candidate] : ""}]
      set affected [terms [expr {$other eq "" ? [list $id] : [list $id $other]}]]
      set before [terms_cost $affected]
      dict set assigned $id $candidate
      if {$other ne ""} {
        dict set assigned $other $inst
      }
      set delta [expr {[terms_cost $affected] - $before}]
      dict set assigned $id $inst
      if {$other ne ""} {
        dict set assigned $other $candidate
      }
      if {$delta < $best_delta} {
        set best $candidate
        set best_delta $delta
      }
    }
    if {$best ne ""} {
      set other [expr {[dict exists $taken $best] ? [dict get $taken $best] : ""}]
      dict set assigned $id $best
      dict set taken $best $id
      if {$other ne ""} {
        dict set assigned $other $inst
        dict set taken $inst $other
      } else {
        dict unset taken $inst
      }
      incr moves
    }
  }
  if {!$moves} break
}
utl::info FLW 964 "A1 patch: spare choice costs [expr {[total_cost] / $dbu}] um after improvement, $round rounds."

# rewiring
dict for {id inst} $assigned {
  $inst setDoNotTouch 0
}
set changed {}
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc output_net {id} {
  set inst [dict get $::assigned $id]
  set pin [$inst findITerm [dict get $::cells $id output]]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block a1_[dict get $::cells $id id]]
    $pin connect $net
  }
  return $net
}

proc source_net {source x y} {
  if {[dict exists $source cell]} {
    return [output_net [dict get $source cell]]
  }
  if {[dict exists $source const]} {
    return [dict get $source const]
  }
  set best ""
  set best_cost 0
  foreach net [source_nets [dict get $source net]] {
    lassign [nearest_point [pin_points $net] $x $y] point distance
    if {$point eq ""} continue
    # a net already at the fanout limit counts 200 um more, so that an equal net with room wins
    set full [expr {[llength [$net getITerms]] > 8 ? 200 * $::dbu : 0}]
    set cost [expr {$distance + [wire_length $net] + ([high_layers $net] ? $::high_layer_cost : 0) + $full}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no database net for [dict get $source net]"
  }
  return $best
}

# A constant comes from a tie cell with room under the fanout limit, of the spare's own group
# or else of the nearest group.
proc tie_net {inst value} {
  set kind [expr {$value ? "hi" : "lo"}]
  set pin_name [expr {$value ? "L_HI" : "L_LO"}]
  regexp {^(spare_(?:reg_|port_)?[0-9]+)_} [$inst getName] -> group
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach tie [$::block getInsts] {
    if {![regexp "^(spare_(?:reg_|port_)?\[0-9\]+)_tie${kind}_" [$tie getName] -> tie_group]} continue
    set net [[$tie findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
    lassign [center $tie] tie_x tie_y
    set distance [expr {$tie_group eq $group ? -1 : abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no tie-$kind cell has room for [$inst getName]"
  }
  return $best
}

# the spares whose pins leave or join each tie net, which the router then routes again
set ::tie_changes {}
proc connect {pin net} {
  [$pin getInst] setDoNotTouch 0
  set old [$pin getNet]
  foreach tie [list $old $net] {
    if {$tie ne "NULL" && [is_tie $tie] && [string match spare_* [[$pin getInst] getName]]} {
      dict set ::tie_changes [$tie getName] [[$pin getInst] getName] 1
    }
  }
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    touch $old
    $old setDoNotTouch 0
    $pin disconnect
  }
  $net setDoNotTouch 0
  $pin connect $net
  touch $net
}

dict for {id inst} $assigned {
  set cell [dict get $cells $id]
  lassign [center $inst] x y
  dict for {pin source} [dict get $cell inputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$id: [$inst getName] has no pin $pin"
    }
    set net [source_net $source $x $y]
    if {$net in {0 1}} {
      set net [tie_net $inst $net]
    }
    connect $iterm $net
  }
  touch [output_net $id]
}

# every input of a used spare is driven by the patch
dict for {id inst} $assigned {
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {[[$pin getMTerm] getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND} || $name in {CLK SCD SCE}} continue
    if {![dict exists [dict get $cells $id inputs] $name]} {
      fail "$id: [$inst getName]/$name is left on its tie"
    }
  }
}

# flip-flops in use get their group's clock gate opened
set gates {}
dict for {id inst} $assigned {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  regexp {^(spare_(?:reg_|port_)?[0-9]+)_} [$inst getName] -> group
  dict set gates $group 1
}
foreach group [dict keys $gates] {
  set gate [$block findInst ${group}_clock_gate]
  if {$gate eq "NULL"} {
    fail "group $group has no clock gate"
  }
  connect [$gate findITerm GATE] [tie_net $gate 1]
}

# Flip-flops in use take the names of their registers, so that the constraints, the crossing
# entries and the records find them as in the RTL. Names are no mask.
dict for {id inst} $assigned {
  set spare_name($id) [$inst getName]
  set cell [dict get $cells $id]
  if {[dict exists $cell register]} {
    $inst rename [db_name [dict get $cell register]]
  }
}

# endpoints
foreach rewire [dict get $patch rewires] {
  set inst [find_inst [dict get $rewire instance]]
  set pin [$inst findITerm [dict get $rewire pin]]
  lassign [center $inst] x y
  set net [source_net [dict get $rewire source] $x $y]
  if {$net in {0 1}} {
    fail "rewire of [dict get $rewire instance] to a constant"
  }
  connect $pin $net
}

# A database net that the patch loads past the fanout limit hands the patch's loads to a free
# spare buffer nearest them (an sg13g2_buf_8, or else an XOR2 or MUX2 on its tie-low, counted
# 100 um further), and then its own loads nearest the buffer until it is within the limit, with
# no buffer over the limit either.
set max_fanout 8
set ::buffer_pins {sg13g2_buf_8 {A X} sg13g2_xor2_1 {A X} sg13g2_mux2_1 {A0 X}}
set in_use {}
dict for {id inst} $assigned {
  dict set in_use [$inst getName] 1
}
proc input_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
      lappend pins $pin
    }
  }
  return $pins
}
proc points_span {points} {
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The nearest free spare that passes its input through, within reach of a point: an
# sg13g2_buf_8, or else an XOR2 or MUX2 on its tie-low, which counts 100 um more.
proc free_buffer {x y reach} {
  set best ""
  set best_distance 0
  dict for {type pins} $::buffer_pins {
    if {![dict exists $::free $type]} continue
    foreach inst [dict get $::free $type] {
      if {[dict exists $::taken $inst]} continue
      lassign [center $inst] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance > $reach} continue
      set distance [expr {$distance + ($type eq "sg13g2_buf_8" ? 0 : 100 * $::dbu)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

# Takes a free spare as a buffer on net: its input on the net, and the given pins on its output.
proc insert_buffer {id inst net pins} {
  set type [[$inst getMaster] getName]
  lassign [dict get $::buffer_pins $type] in_pin out_pin
  dict set ::taken $inst $id
  dict set ::assigned $id $inst
  dict set ::cells $id [dict create id $id type $type inputs [dict create $in_pin [dict create net [$net getName]]] output $out_pin]
  dict set ::in_use [$inst getName] 1
  $inst setDoNotTouch 0
  set out [odb::dbNet_create $::block a1_$id]
  [$inst findITerm $out_pin] connect $out
  touch $out
  connect [$inst findITerm $in_pin] $net
  foreach pin $pins {
    connect $pin $out
  }
  set ::spare_name($id) [$inst getName]
  return $out
}

# A database net whose driver the patch's loads would pull out by more than 100 um, or whose
# driver is of size 1 or 2 and gains two loads or more or 40 um of reach, hands them to a free spare buffer beside
# the driver, within 150 um of it, so that the base driver keeps about its own wire and load and
# the buffer drives the patch's.
set isolated 0
set candidates {}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[string match a1_* $name] || [is_tie $net] || [llength [$net getBTerms]]} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      set driver $pin
    }
  }
  if {$driver eq "" || [dict exists $in_use [[$driver getInst] getName]]} continue
  set patch_pins {}
  set own_points [list [center [$driver getInst]]]
  foreach pin [input_pins $net] {
    if {[dict exists $in_use [[$pin getInst] getName]]} {
      lappend patch_pins $pin
    } else {
      lappend own_points [center [$pin getInst]]
    }
  }
  if {![llength $patch_pins]} continue
  set grown [expr {[points_span [pin_points $net]] - [points_span $own_points]}]
  # a driver of size 1 or 2 also hands over three loads or more, or two that stretch its net;
  # one load within 100 um it drives itself, and the strong buffers near the register port are
  # kept for the nets that need them
  set strength 1
  regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> strength
  set weak [expr {$strength <= 2 && ([llength $patch_pins] >= 3 || ([llength $patch_pins] >= 2 && $grown > 40 * $dbu))}]
  if {$grown <= 100 * $dbu && !$weak} continue
  lappend candidates [list [expr {[llength $patch_pins] * (1 + $grown / (100.0 * $dbu))}] $name $driver $patch_pins $grown $strength]
}
# the nets that the patch loads most get the buffers nearest their drivers first
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate weight name driver patch_pins grown strength
  set net [dict get $changed $name]
  lassign [center [$driver getInst]] dx dy
  set best [free_buffer $dx $dy [expr {150 * $dbu}]]
  if {$best eq ""} {
    # Without a buffer beside the driver, one within 100 um of the middle of the patch's loads
    # takes them, so that the driver sees one wire and one pin where it saw the patch's tree.
    set px 0
    set py 0
    foreach pin $patch_pins {
      lassign [center [$pin getInst]] lx ly
      incr px $lx
      incr py $ly
    }
    set px [expr {$px / [llength $patch_pins]}]
    set py [expr {$py / [llength $patch_pins]}]
    if {[llength $patch_pins] >= 2} {
      set best [free_buffer $px $py [expr {100 * $dbu}]]
    }
    if {$best eq ""} {
      utl::warn FLW 968 "A1 patch: the patch's [llength $patch_pins] loads stretch $name by [expr {$grown / $dbu}] um (driver of size $strength), and no free spare buffer lies within 150 um of its driver or 100 um of the loads."
      continue
    }
  }
  incr isolated
  set out [insert_buffer ib$isolated $best $net $patch_pins]
  utl::info FLW 969 "A1 patch: $name, stretched [expr {$grown / $dbu}] um by the patch, hands [llength $patch_pins] loads to [$best getName]."
}

set fanout_buffers 0
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[is_tie $net] || [llength [input_pins $net]] <= $max_fanout} continue
  set patch_loads 0
  foreach pin [input_pins $net] {
    if {[dict exists $in_use [[$pin getInst] getName]]} {
      incr patch_loads
    }
  }
  if {!$patch_loads} {
    fail "net $name has [llength [input_pins $net]] loads, none of them the patch's"
  }
  # Each buffer takes at most the limit: the patch's loads first, then the net's own loads
  # nearest it, and another buffer follows while the net is still over the limit.
  while {[llength [input_pins $net]] > $max_fanout} {
    set moved {}
    set x 0
    set y 0
    foreach pin [input_pins $net] {
      if {[dict exists $in_use [[$pin getInst] getName]] && [llength $moved] < $max_fanout} {
        lappend moved $pin
        lassign [center [$pin getInst]] px py
        incr x $px
        incr y $py
      }
    }
    if {[llength $moved]} {
      set x [expr {$x / [llength $moved]}]
      set y [expr {$y / [llength $moved]}]
    } else {
      lassign [center [[lindex [input_pins $net] 0] getInst]] x y
    }
    # The buffer is a free sg13g2_buf_8 near the loads, or else a spare that passes its input
    # through (an XOR2 or MUX2 with its other inputs on their tie-low), which counts 100 um more.
    set best ""
    set best_distance 0
    dict for {type pins} $::buffer_pins {
      if {![dict exists $free $type]} continue
      foreach inst [dict get $free $type] {
        if {[dict exists $taken $inst]} continue
        lassign [center $inst] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y) + ($type eq "sg13g2_buf_8" ? 0 : 100 * $dbu)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      fail "no free buffer for the loads of $name"
    }
    set type [[$best getMaster] getName]
    lassign [dict get $::buffer_pins $type] in_pin out_pin
    incr fanout_buffers
    set id fb$fanout_buffers
    dict set taken $best $id
    dict set assigned $id $best
    dict set cells $id [dict create id $id type $type inputs [dict create $in_pin [dict create net $name]] output $out_pin]
    dict set in_use [$best getName] 1
    $best setDoNotTouch 0
    set out [odb::dbNet_create $block a1_$id]
    [$best findITerm $out_pin] connect $out
    touch $out
    connect [$best findITerm $in_pin] $net
    foreach pin $moved {
      connect $pin $out
    }
    lassign [center $best] bx by
    while {[llength [input_pins $net]] > $max_fanout && [llength [input_pins $out]] < $max_fanout} {
      set nearest ""
      set nearest_distance 0
      foreach pin [input_pins $net] {
        if {[$pin getInst] eq $best} continue
        lassign [center [$pin getInst]] px py
        set distance [expr {abs($px - $bx) + abs($py - $by)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $pin
          set nearest_distance $distance
        }
      }
      connect $nearest $out
    }
    if {[llength [input_pins $out]] > $max_fanout} {
      fail "the buffer for $name has [llength [input_pins $out]] loads"
    }
    set spare_name($id) [$best getName]
    utl::info FLW 965 "A1 patch: $name had more than $max_fanout loads; [$best getName] takes [llength [input_pins $out]] of them."
  }
}

# A net that the patch changed, longer than a size-1 gate drives within the slew limit and not
# driven by a strong buffer, is cut by a free spare within 250 um of its driver that passes its
# input through: an sg13g2_buf_8, or an XOR2 or MUX2 whose other inputs stay on their tie-low
# (B = 0, and S = A1 = 0). The repeater takes all the net's loads, on a net of the base too, whose
# driver then drives the short wire to it. It is the one that leaves the longer of the two parts
# shortest, and a part still too long is cut again, while free spares within reach last.
set repeat_limit [expr {$::env(A1_REPEAT_UM) * $dbu}]
# a repeater further from the driver leaves the driver a long wire of its own
set repeat_near [expr {250 * $dbu}]
set repeater_pins {sg13g2_buf_8 {A X} sg13g2_xor2_1 {A X} sg13g2_mux2_1 {A0 X}}
proc net_span {net} {
  set points [pin_points $net]
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  return ""
}
proc plain_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set repeaters 0
set queue {}
foreach name [dict keys $changed] {
  lappend queue $name
}
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [dict get $changed $name]
  if {[is_tie $net] || [llength [$net getBTerms]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_8"} continue
  set span [net_span $net]
  if {$span <= $repeat_limit} continue
  lassign [center [$driver getInst]] dx dy
  set loads [input_pins $net]
  set points [lmap pin $loads {center [$pin getInst]}]
  set best ""
  set best_cost 0
  dict for {type pins} $repeater_pins {
    if {![dict exists $free $type]} continue
    foreach inst [dict get $free $type] {
      if {[dict exists $taken $inst]} continue
      lassign [center $inst] bx by
      set near [expr {abs($bx - $dx) + abs($by - $dy)}]
      if {$near > $repeat_near} continue
      # a buffer drives a long part; a size-1 repeater must leave both parts short
      set far [plain_span [list [list $bx $by] {*}$points]]
      set cost [expr {$type eq "sg13g2_buf_8" ? $near + $far / 10 : max($near, $far)}]
      if {$type ne "sg13g2_buf_8" && $cost > 0.8 * $span} continue
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 966 "A1 patch: $name spans [expr {$span / $dbu}] um, and no free repeater lies within [expr {$repeat_near / $dbu}] um of its driver."
    continue
  }
  incr repeaters
  set id rb$repeaters
  set type [[$best getMaster] getName]
  lassign [dict get $repeater_pins $type] in_pin out_pin
  dict set taken $best $id
  dict set assigned $id $best
  dict set cells $id [dict create id $id type $type inputs [dict create $in_pin [dict create net $name]] output $out_pin]
  $best setDoNotTouch 0
  set out [odb::dbNet_create $block a1_$id]
  [$best findITerm $out_pin] connect $out
  touch $out
  foreach pin $loads {
    connect $pin $out
  }
  connect [$best findITerm $in_pin] $net
  set spare_name($id) [$best getName]
  utl::info FLW 967 "A1 patch: $name spans [expr {$span / $dbu}] um; [$best getName] repeats it to [llength $loads] loads, [expr {[net_span $out] / $dbu}] um."
  lappend queue [$out getName]
}

# spares keep their protection
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdfrbpq* $master] && $master ne "sg13g2_slgcp_1"} {
    $inst setDoNotTouch 1
  }
}

# Changed nets lose their wires, and the router gives them new ones.
set list [open $::env(A1_NETS) w]
# every changed net, those left with one pin too, for the wire comparison
set all_changed [open [file rootname $::env(A1_NETS)]_all.txt w]
set high 0
dict for {name net} $changed {
  puts $all_changed $name
  if {[high_layers $net]} {
    incr high
    utl::warn FLW 961 "$name had wires above $::env(A1_LAYER)."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $list $name
  }
}
close $list
close $all_changed

set report [open $::env(A1_REPORT) w]
puts $report "spares used by cell"
set by_type {}
dict for {id inst} $assigned {
  dict incr by_type [[$inst getMaster] getName]
}
dict for {type count} $by_type {
  puts $report [format "  %-18s %4d" $type $count]
}
puts $report "clock gates opened: [llength [dict keys $gates]]"
puts $report "nets changed: [dict size $changed], of them $high with wires above $::env(A1_LAYER) before"
puts $report "patch cell, spare, cell type"
dict for {id inst} $assigned {
  puts $report [format "%-6s %-28s %s" $id [$inst getName] [dict get $cells $id type]]
}
close $report
set file [open $::env(A1_ASSIGNED) w]
dict for {id inst} $assigned {
  set box [$inst getBBox]
  puts $file [format "%s %s %s %.3f %.3f %.3f %.3f" $id [$inst getName] $spare_name($id) \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
if {[info exists ::env(A1_TIES)] && $::env(A1_TIES) ne ""} {
  set file [open $::env(A1_TIES) w]
  dict for {tie spares} $::tie_changes {
    foreach spare [dict keys $spares] {
      puts $file "$tie $spare"
    }
  }
  close $file
}
# nets on the pins of each spare in use, by the spare's own name
if {[info exists ::env(A1_PINS)] && $::env(A1_PINS) ne ""} {
  set file [open $::env(A1_PINS) w]
  dict for {id inst} $assigned {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
        puts $file "$spare_name($id) [[$pin getNet] getName]"
      }
    }
  }
  close $file
}
utl::info FLW 962 "A1 patch: [dict size $assigned] spares used, [llength [dict keys $gates]] clock gates opened, [dict size $changed] nets changed."
write_db $::env(A1_RESULT)
