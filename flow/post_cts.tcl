set block [ord::get_db_block]
set fanout_limit 8

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && [$cell is_buffer]}
}

proc input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc output_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of one clock tree, followed through buffers only, so that branches behind clock gates and
# inverters are left out. Each entry holds the load count, the driver pin and whether the net feeds
# anything other than a buffer.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set leaf 0
    set driver ""
    foreach pin [$net getITerms] {
      set direction [[$pin getMTerm] getIoType]
      if {$direction eq "OUTPUT"} {
        set driver $pin
        continue
      }
      if {$direction ne "INPUT"} continue
      incr loads
      set inst [$pin getInst]
      if {[is_buffer $inst]} {
        foreach output [output_pins $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$driver ne ""} {
      dict set nets [$net getName] [list $net $loads $driver $leaf]
    }
  }
  return $nets
}

# clock fanout
# On a gated net whose registers lie close together the builder leaves out the levels between
# the root buffer and the leaf buffers, so the root drives 16 or 32 of them, over the Liberty
# fanout limit of 8. The loads of such a tree buffer are split by place into groups of at most 8,
# each behind a new buffer of the same cell at the group's centre.
set split_index 0
set splitting 1
while {$splitting} {
  set splitting 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clock_split_* [$inst getName]]} continue
    set output [lindex [output_pins $inst] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "INPUT"} {
        lappend loads [list [lindex [pin_center $pin] 0] [lindex [pin_center $pin] 1] $pin]
      }
    }
    if {[llength $loads] <= $fanout_limit} continue
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set ordered [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set group [lrange $ordered $first [expr {$first + $size - 1}]]
      set buffer [odb::dbInst_create $block [$inst getMaster] clock_split_$split_index]
      set split_net [odb::dbNet_create $block clock_split_net_$split_index]
      $split_net setSigType CLOCK
      set x 0
      set y 0
      foreach load $group {
        set pin [lindex $load 2]
        $pin disconnect
        $pin connect $split_net
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      [lindex [input_pins $buffer] 0] connect $net
      [lindex [output_pins $buffer] 0] connect $split_net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split_index
    }
    utl::info FLW 809 "[$inst getName] drove [llength $loads] loads, now $groups buffers."
    set splitting 1
  }
}

# sram clocks onto the register tree
# Each SRAM gets a buffer of its own, of the leaf buffers' cell, beside its clock pin and driven by
# the net that feeds the nearest leaf buffer with room under the fanout limit. The SRAM is then
# clocked at the level of the registers that write and read it, and its pin load slows no leaf.
if {![info exists ::sram_clock_nets] || ![dict size $::sram_clock_nets]} {
  utl::error FLW 811 "No SRAM clock pins were taken off before the tree; cts.tcl must run as PRE_CTS_TCL."
}
set trees {}
set index 0
dict for {name pins} $::sram_clock_nets {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  dict for {terminal root_name} $pins {
    if {![dict exists $trees $root_name]} {
      set root [$block findNet $root_name]
      if {$root eq "NULL"} {
        utl::error FLW 812 "Clock net $root_name of $name is gone after the tree."
      }
      dict set trees $root_name [tree_nets $root]
    }
    set nets [dict get $trees $root_name]
    set pin [$inst findITerm $terminal]
    lassign [pin_center $pin] x y

    set best ""
    set best_distance 0
    dict for {net_name entry} $nets {
      lassign $entry net loads driver leaf
      if {!$leaf} continue
      set leaf_buffer [$driver getInst]
      if {![is_buffer $leaf_buffer]} continue
      set parent [[lindex [input_pins $leaf_buffer] 0] getNet]
      if {![dict exists $nets [$parent getName]]} continue
      if {[lindex [dict get $nets [$parent getName]] 1] >= $fanout_limit} continue
      lassign [pin_center $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 813 "No net above the leaves of the $root_name tree has room for $name/$terminal."
    }

    set parent [[lindex [input_pins $best] 0] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [lindex [input_pins $buffer] 0] connect $parent
    [lindex [output_pins $buffer] 0] connect $net
    $pin connect $net
    if {$y - [$box yMin] < [$box yMax] - $y} {
      $buffer setLocation $x [expr {[$box yMin] - 2 * [[$buffer getMaster] getHeight]}]
    } else {
      $buffer setLocation $x [expr {[$box yMax] + [[$buffer getMaster] getHeight]}]
    }
    $buffer setPlacementStatus PLACED
    lassign [dict get $nets [$parent getName]] parent_net loads parent_driver parent_leaf
    dict set trees $root_name [$parent getName] [list $parent_net [expr {$loads + 1}] $parent_driver $parent_leaf]
    utl::info FLW 814 [format "%s/%s on %s beside %s, %.1f um away." $name $terminal [$parent getName] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
  }
}
global_connect

# a leaf net of the register tree, not of the clock gates' own tree
proc drives_registers {net} {
  foreach pin [$net getITerms] {
    if {[string match sg13g2_sdfrbp* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# spare clock gates onto the tree
# Each gate joins the net that feeds the nearest leaf buffer of its own clock, where that net has
# room under the fanout limit, so that its flip-flops come one gate delay after the leaves, as
# the leaves come one buffer delay after that net. Gates moved further up by the branch balance
# loaded the trunk nets with long wires and slowed every register below them.
if {![info exists ::spare_gate_clocks]} {
  utl::error FLW 831 "No spare clock gates were taken off before the tree; cts.tcl must run as PRE_CTS_TCL."
}
dict for {name root_name} $::spare_gate_clocks {
  if {![dict exists $trees $root_name]} {
    dict set trees $root_name [tree_nets [$block findNet $root_name]]
  }
  set nets [dict get $trees $root_name]
  set pin [[$block findInst $name] findITerm CLK]
  lassign [pin_center [[$block findInst $name] findITerm GCLK]] x y
  set best ""
  set best_distance 0
  dict for {net_name entry} $nets {
    lassign $entry net loads driver leaf
    if {!$leaf || ![drives_registers $net]} continue
    set leaf_buffer [$driver getInst]
    if {![is_buffer $leaf_buffer]} continue
    set parent [[lindex [input_pins $leaf_buffer] 0] getNet]
    if {![dict exists $nets [$parent getName]]} continue
    if {[lindex [dict get $nets [$parent getName]] 1] >= $fanout_limit} continue
    lassign [pin_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$parent getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 832 "No net above the leaves of $root_name has room for $name."
  }
  lassign [dict get $nets $best] parent_net loads parent_driver parent_leaf
  $pin connect $parent_net
  dict set trees $root_name $best [list $parent_net [expr {$loads + 1}] $parent_driver $parent_leaf]
}
utl::info FLW 833 "[dict size $::spare_gate_clocks] spare clock gates hung above the leaves."
global_connect

# branch balance
# The builder hangs each clock gate on the tree as a sink of its own and misjudges the branch
# below it: a small branch (the 32 read registers beside an SRAM) comes out up to 0.4 ns after the
# free registers of its clock, and a large one (the solver's holding register) up to 0.2 ns before
# them. The SRAM buffers above hang where the tree has room, which can be early too. Each branch
# head, a clock gate or an SRAM buffer, whose registers are late by more than the tolerance moves
# up its path to the root, onto the net whose arrival makes up the difference best and that has
# room under the fanout limit. An early head gets delay cells in front of it. A buffer left without
# a load is removed. Every round is timed again with placement parasitics.
set ::branch_tolerance 0.06
set ::fanout_limit $fanout_limit
set_propagated_clock [all_clocks]

proc register_clock_pins {net gated} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      set gate [string match *slgcp* [get_property $cell ref_name]]
      if {$gate && !$gated} continue
      if {!$gate && ![get_property [get_lib_cells -of_objects $cell] is_buffer] \
          && ![get_property [get_lib_cells -of_objects $cell] is_inverter]} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
  }
  return $pins
}

# pins that the clock does not reach are left out
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    return ""
  }
  expr {$total / $count}
}

proc known {arrival} {
  expr {[string is double -strict $arrival] && $arrival ne "" && abs($arrival) < 1e6}
}

# the net up the path from a head pin whose arrival gains most nearly the lateness
proc earlier_net {head_pin late {reach 0}} {
  set arrival [get_property $head_pin arrival_max_rise]
  lassign [pin_center [sta::sta_to_db_pin $head_pin]] head_x head_y
  set best ""
  set best_error $late
  set net [get_nets -of_objects $head_pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set driver_cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $driver_cell] is_buffer]} break
    set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $source] != 1 || $loads >= $::fanout_limit} continue
    set source_arrival [get_property $source arrival_max_rise]
    if {![known $source_arrival]} break
    if {$reach} {
      lassign [pin_center [sta::sta_to_db_pin $source]] source_x source_y
      if {abs($source_x - $head_x) + abs($source_y - $head_y) > $reach} continue
    }
    set gain [expr {$arrival - $source_arrival}]
    if {$gain > $late + $::branch_tolerance} break
    if {abs($late - $gain) < $best_error} {
      set best [sta::sta_to_db_net $net]
      set best_error [expr {abs($late - $gain)}]
    }
  }
  return $best
}

# Delay in front of an SRAM buffer is a chain of at most two cells, chosen from their nominal
# slow-corner delays, so that the SRAM clock pin is at most three stages below its tap. A long
# string of small buffers on a macro clock is exposed to variation and noise. Clock gates keep
# their strings of sg13g2_buf_2, as in release 1.1.
set ::delay_cells {sg13g2_buf_2 0.14 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd3_1 0.62}

proc delay_chain {db_pin} {
  set chain {}
  set net [$db_pin getNet]
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_buffer_* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
    set net [[lindex [input_pins $driver] 0] getNet]
  }
  return [list $chain $net]
}

proc chain_delay {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [dict get $::delay_cells $cell]}]
  }
  return $total
}

proc best_cells {target} {
  set best {}
  set best_error $target
  set names [dict keys $::delay_cells]
  foreach first $names {
    set error [expr {abs($target - [chain_delay [list $first]])}]
    if {$error < $best_error} {
      set best [list $first]
      set best_error $error
    }
    foreach second $names {
      set error [expr {abs($target - [chain_delay [list $first $second]])}]
      if {$error < $best_error} {
        set best [list $first $second]
        set best_error $error
      }
    }
  }
  return $best
}

proc rebuild_chain {db_pin cells} {
  set block [ord::get_db_block]
  lassign [delay_chain $db_pin] old tap
  set old_cells [lmap inst $old {[$inst getMaster] getName}]
  if {$old_cells eq $cells} {
    return 0
  }
  set head_inst [$db_pin getInst]
  set x [[$head_inst getBBox] xMin]
  set y [[$head_inst getBBox] yMin]
  $db_pin disconnect
  foreach inst $old {
    set output [lindex [output_pins $inst] 0]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set driven $tap
  foreach cell $cells {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_buffer_$::delay_index]
    set net [odb::dbNet_create $block clock_delay_$::delay_index]
    $net setSigType CLOCK
    [lindex [input_pins $buffer] 0] connect $driven
    [lindex [output_pins $buffer] 0] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $net
    incr ::delay_index
  }
  $db_pin connect $driven
  return 1
}

set moved 0
set delayed 0
set ::delay_index 0
set delay_buffer sg13g2_buf_2
set delay_step 0.10
set ::spare_reach 150
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach clock [all_clocks] {
    set free [register_clock_pins [get_nets [get_name $clock]] 0]
    set target [mean_arrival $free]
    if {$target eq ""} {
      utl::error FLW 818 "No free register of [get_name $clock] is reached by the clock."
    }

    # branch heads: clock gates, the spare groups' gates and the SRAM buffers
    set heads {}
    foreach pin [get_pins -quiet spare_*_clock_gate/CLK] {
      set cell [get_cells -of_objects $pin]
      dict set heads $pin [register_clock_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] 1]
    }
    foreach pin [get_pins -hierarchical */gate_cell/CLK] {
      set cell [get_cells -of_objects $pin]
      dict set heads $pin [register_clock_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] 1]
    }
    foreach cell [get_cells sram_clock_buffer_*] {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      dict set heads $pin [register_clock_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] 1]
    }

    dict for {head_pin sinks} $heads {
      if {[lsearch -exact [lmap head_clock [get_property $head_pin clocks] {get_name $head_clock}] [get_name $clock]] < 0} continue
      set mean [mean_arrival $sinks]
      if {$mean eq "" || ![known [get_property $head_pin arrival_max_rise]]} continue
      set late [expr {$mean - $target}]
      if {abs($late) <= $::branch_tolerance} continue
      set name [get_full_name [get_cells -of_objects $head_pin]]
      set db_pin [sta::sta_to_db_pin $head_pin]

      # SRAM clocks: a sized chain of at most two cells
      if {[string match sram_clock_buffer_* $name]} {
        lassign [delay_chain $db_pin] chain tap
        set present [chain_delay [lmap inst $chain {[$inst getMaster] getName}]]
        if {$late < -$::branch_tolerance || $present > 0} {
          set cells [best_cells [expr {$present - $late}]]
          if {[rebuild_chain $db_pin $cells]} {
            utl::info FLW 819 [format "%s: registers %.3f ns %s, delay in front now %s." $name [expr {abs($late)}] \
              [expr {$late < 0 ? "early" : "late"}] [expr {[llength $cells] ? [join $cells ", "] : "none"}]]
            incr delayed
            incr changed
            continue
          }
        }
      }

      # A spare gate moves up only to a net whose driver lies near, so that no trunk net takes
      # a long wire for it.
      set old [$db_pin getNet]
      if {$late > $::branch_tolerance} {
        set reach [expr {[string match spare_* $name] ? [ord::microns_to_dbu $::spare_reach] : 0}]
        set best [earlier_net $head_pin $late $reach]
        if {$best eq ""} continue
        $db_pin disconnect
        $db_pin connect $best
        utl::info FLW 816 [format "%s: registers %.3f ns late, moved from %s to %s." $name $late [$old getName] [$best getName]]
        incr moved
        incr changed
        while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
          set buffer [[lindex [$old getITerms] 0] getInst]
          set above [[lindex [input_pins $buffer] 0] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $old
          set old $above
        }
      } elseif {$late < -$::branch_tolerance} {
        set count [expr {max(1, min(3, int(round(-$late / $delay_step))))}]
        set head_inst [$db_pin getInst]
        set x [[$head_inst getBBox] xMin]
        set y [[$head_inst getBBox] yMin]
        set driven $old
        for {set i 0} {$i < $count} {incr i} {
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] clock_delay_buffer_$::delay_index]
          set net [odb::dbNet_create $block clock_delay_$::delay_index]
          $net setSigType CLOCK
          [lindex [input_pins $buffer] 0] connect $driven
          [lindex [output_pins $buffer] 0] connect $net
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set driven $net
          incr ::delay_index
        }
        $db_pin disconnect
        $db_pin connect $driven
        utl::info FLW 819 [format "%s: registers %.3f ns early, %d buffers put in front." $name [expr {-$late}] $count]
        incr delayed
        incr changed
      }
    }
  }
  if {!$changed} break
}
utl::info FLW 817 "$moved branch heads moved up the tree and $delayed given buffers in front."
global_connect

# port budgets after the tree
# The SDC places the port delays at the mean register arrival once the tree exists, so it is read
# again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# after repair
report_clock_skew -setup
report_clock_skew -hold
foreach scene [sta::scenes] {
  utl::info FLW 815 [format "%s: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
