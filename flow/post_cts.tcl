set block [ord::get_db_block]
set fanout_limit 8

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && [$cell is_buffer]}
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
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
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
# Each SRAM clock pin joins the nearest leaf net of the register tree that has room under the
# fanout limit, so the SRAM is clocked with the registers that write and read it.
if {![info exists ::sram_clock_nets] || ![dict size $::sram_clock_nets]} {
  utl::error FLW 811 "No SRAM clock pins were taken off before the tree; cts.tcl must run as PRE_CTS_TCL."
}
set trees {}
dict for {name pins} $::sram_clock_nets {
  set inst [$block findInst $name]
  dict for {terminal root_name} $pins {
    if {![dict exists $trees $root_name]} {
      set root [$block findNet $root_name]
      if {$root eq "NULL"} {
        utl::error FLW 812 "Clock net $root_name of $name is gone after the tree."
      }
      dict set trees $root_name [tree_nets $root]
    }
    set pin [$inst findITerm $terminal]
    lassign [pin_center $pin] x y
    set best ""
    set best_distance 0
    dict for {net_name entry} [dict get $trees $root_name] {
      lassign $entry net loads driver leaf
      if {!$leaf || $loads >= $fanout_limit || $net_name eq $root_name} continue
      lassign [pin_center $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net_name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 813 "No leaf of the $root_name tree has room for $name/$terminal."
    }
    lassign [dict get $trees $root_name $best] net loads driver leaf
    $pin connect $net
    dict set trees $root_name $best [list $net [expr {$loads + 1}] $driver $leaf]
    utl::info FLW 814 [format "%s/%s on %s, driver %.1f um away, %d loads." $name $terminal $best \
      [ord::dbu_to_microns $best_distance] [expr {$loads + 1}]]
  }
}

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
