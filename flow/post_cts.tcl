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
