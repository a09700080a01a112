source $::env(SCRIPTS_DIR)/load.tcl

set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc report_slack {stage} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 841 [format "%s, %s: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
}

# master, place and pin-to-net map of each instance, fill left out
proc instance_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set pins {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$pin getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Sorts every instance into inserted, resized, swapped (like pins exchanged), reconnected (a load
# moved onto a new buffer), moved and removed, against the start state.
proc compare_states {start now} {
  set kinds {inserted {} resized {} swapped {} reconnected {} moved {} removed {}}
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      dict lappend kinds inserted $name
      continue
    }
    lassign [dict get $start $name] master location orient pins
    lassign $state new_master new_location new_orient new_pins
    if {$master ne $new_master} {
      dict lappend kinds resized $name
    } elseif {$pins ne $new_pins} {
      if {[lsort [dict values $pins]] eq [lsort [dict values $new_pins]]} {
        dict lappend kinds swapped $name
      } else {
        dict lappend kinds reconnected $name
      }
    } elseif {$location ne $new_location || $orient ne $new_orient} {
      dict lappend kinds moved $name
    }
  }
  dict for {name state} $start {
    if {![dict exists $now $name]} {
      dict lappend kinds removed $name
    }
  }
  return $kinds
}

# Counts resized, inserted, removed and swapped instances against the start, and stops the run
# above the allowed share.
proc report_changes {stage start kinds} {
  set changed 0
  foreach kind {inserted resized removed swapped} {
    incr changed [llength [dict get $kinds $kind]]
  }
  set share [expr {100.0 * $changed / [dict size $start]}]
  utl::info FLW 842 [format "%s: %d inserted, %d resized, %d removed, %d with pins swapped, %d of %d instances changed (%.3f%%); %d reconnected, %d moved" \
    $stage [llength [dict get $kinds inserted]] [llength [dict get $kinds resized]] [llength [dict get $kinds removed]] \
    [llength [dict get $kinds swapped]] $changed [dict size $start] $share \
    [llength [dict get $kinds reconnected]] [llength [dict get $kinds moved]]]
  if {$share > $::env(ECO_MAX_CHANGED_PCT)} {
    utl::error FLW 843 [format "%.3f%% of the instances changed, more than the %s%% allowed." $share $::env(ECO_MAX_CHANGED_PCT)]
  }
}

# libraries and the routed database
define_corners {*}[dict keys $corners]
dict for {corner name} $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
log_cmd read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# The tree builder escapes the slashes in the names of the nets behind clock gates, and sign-off
# writes them plain. The escapes are taken out so that its SPEF reads onto every net, and are put
# back before the database is written.
set escaped {}
foreach type {Inst Net} {
  foreach object [$block get${type}s] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      lappend escaped $type $plain [$object getName]
      $object rename $plain
    }
  }
}

# sign-off parasitics
# Sign-off's SPEF divides hierarchy with a bar, so a name with slashes is read whole.
sta::set_path_divider |
dict for {corner name} $corners {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
sta::set_path_divider /

# constraints with the tree built
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
report_slack "before"

set start [instance_states $block]

remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# clock pins over the slew limit
# The tree can leave a few registers on an upper-level net far from its driver. Each such group
# gets a clock buffer of its own at its centre, so that their clock slew at the typical corner,
# where sign-off limits it, comes under the limit. A revision that keeps the tree as built leaves
# ECO_CLOCK_SLEW empty.
if {$::env(ECO_CLOCK_SLEW) ne ""} {
  set typical [list [sta::find_scene typ]]
  set slow_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $typical max 0 4])}]
    }
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      dict lappend slow_clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  dict for {net pins} $slow_clock_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set scale [expr {[llength $pins] * [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net $net -load_pins $pins \
      -location [list [expr {$x / $scale}] [expr {$y / $scale}]] -buffer_name eco_clock_buffer_$count
    incr count
  }
  utl::info FLW 848 "[llength [concat {*}[dict values $slow_clock_pins]]] clock pins over $::env(ECO_CLOCK_SLEW) ns at the typical corner, $count clock buffers inserted."
} else {
  utl::info FLW 849 "Clock tree kept as built, no clock buffers inserted."
}

# SRAM input slews
# Repair of a net that runs from a channel mouth to its SRAMs can leave the SRAM pins on a small
# driver at the end of a long wire, timed on estimates, so that extraction then finds them over
# the SRAM's own slew limit. Before that repair, while every net still has sign-off's
# parasitics, each SRAM input pin whose slew at the slow corner is over that limit less the
# margin gets a buffer of its own beside it.
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_*"] -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= (1 - $::env(ECO_SLEW_MARGIN) / 100.0) * $::env(ECO_SRAM_SLEW)} continue
  lappend sram_pins $pin
}
set count 0
foreach pin $sram_pins {
  set net [get_full_name [get_nets -of_objects $pin]]
  set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set scale [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set y [expr {[$macro_box yMin] / double($scale) - 4.0}]
  } else {
    set y [expr {[$macro_box yMax] / double($scale) + 4.0}]
  }
  insert_buffer -buffer_cell $::env(ECO_SRAM_BUFFER) -net $net -load_pins [list $pin] \
    -location [list $x $y] -buffer_name eco_sram_buffer_$count -net_name eco_sram_net_$count
  incr count
}
utl::info FLW 850 "$count SRAM input pins over [expr {(1 - $::env(ECO_SLEW_MARGIN) / 100.0) * $::env(ECO_SRAM_SLEW)}] ns given a buffer of their own."

# slew and capacitance
# New nets are timed here on global-route estimates, and sign-off extracts the slow corner at 1.12
# times the nominal capacitance, so the slew limits are repaired with a margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# long new nets
# Around the SRAM bank the routed wire detours from its estimate, and a new sg13g2_buf_1 of the
# repair above was found 0.06 ns over the limit at the far end of a 400 um wire after extraction.
# Every buffer that the repair added and that drives a net longer than ECO_LONG_NET_UM takes
# ECO_LONG_NET_BUFFER instead.
set long_buffer [[ord::get_db] findMaster $::env(ECO_LONG_NET_BUFFER)]
set upsized 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    set box [[$pin getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$length <= $::env(ECO_LONG_NET_UM)} continue
  $inst swapMaster $long_buffer
  incr upsized
}
utl::info FLW 851 "$upsized new buffers on nets over $::env(ECO_LONG_NET_UM) um given $::env(ECO_LONG_NET_BUFFER)."

# repair, setup first
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
log_cmd repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_changes "repair" $start [compare_states $start [instance_states $block]]

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slack "after repair"

# wires of changed nets
# repair_timing already drops the wires of the nets that it changes, but legalization leaves the
# wires of the cells that it moves, so every changed net is cleared here.
set kinds [compare_states $start [instance_states $block]]
set touched {}
foreach kind {inserted resized swapped reconnected moved} {
  foreach name [dict get $kinds $kind] {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict get $kinds removed] {
  foreach net_name [dict values [lindex [dict get $start $name] 3]] {
    if {[$block findNet $net_name] ne "NULL"} {
      dict set touched $net_name 1
    }
  }
}
set destroyed 0
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 844 "[dict size $touched] nets changed, $destroyed routed wires removed."
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# detailed route and antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -verbose 1
}
# The ECO's nets keep off the spare gates' outputs as the base's did (flow/keepouts.tcl): a
# revision routed without the keep-outs ran new nets over spare pins that revision A1 then could not
# reach.
source [file join [file dirname [info script]] keepouts.tcl]
spare_keepouts_create
log_cmd detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
spare_keepouts_release
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 845 "The detailed router left $violations violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt."
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antennas > 0} {
  utl::error FLW 846 "$antennas nets break the antenna rules after $rounds repair rounds."
}
if {![design_is_routed]} {
  utl::error FLW 847 "Nets are left unrouted."
}
report_changes "routed" $start [compare_states $start [instance_states $block]]

# fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach {type plain original} $escaped {
  set object [$block find$type $plain]
  if {$object ne "NULL"} {
    $object rename $original
  }
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
