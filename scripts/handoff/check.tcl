set dir $::env(HANDOFF_CHECK_DIR)
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc finish {} {
  global dir failures
  if {$failures} {
    puts "handoff-check $dir: FAIL, $failures failed"
    exit 1
  }
  puts "handoff-check $dir: PASS"
  exit 0
}

# names in one set and not the other, a few of each
proc difference {expected found} {
  set missing {}
  set extra {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  set text ""
  if {[llength $missing]} {
    append text ", missing [llength $missing]: [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    append text ", extra [llength $extra]: [lrange $extra 0 4]"
  }
  return $text
}

# the report's unannotated drivers that have a load
proc loaded_unannotated {report} {
  if {![regexp {Found (\d+) unannotated drivers.} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers.} $report -> partial]} {
    error "cannot read the annotation report: $report"
  }
  set listed 0
  set loaded {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "unannotated driver $name is not in the netlist"
      }
      set pin [sta::get_port_pin_error port $port]
    }
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $pin && [$other is_load]} {
        lappend loaded $name
        break
      }
    }
    $others finish
  }
  if {$listed != $unannotated + $partial} {
    error "the annotation report lists $listed drivers and counts [expr {$unannotated + $partial}]"
  }
  return [list $unannotated $loaded]
}

# views
set roles {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set views {jinsha_bch.gds jinsha_bch.lef jinsha_bch.v jinsha_bch_pg.v jinsha_bch_func.sdc jinsha_bch_shift.sdc}
foreach role [dict keys $roles] {
  lappend views jinsha_bch_$role.lib jinsha_bch_$role.spef
}
set absent {}
foreach view $views {
  if {![file isfile $dir/$view] || [file size $dir/$view] == 0} {
    lappend absent $view
  }
}
check {![llength $absent]} "views: [expr {[llength $views] - [llength $absent]}] of [llength $views] present and not empty[expr {[llength $absent] ? ", absent or empty: $absent" : ""}]"
if {[llength $absent]} {
  finish
}

# netlist ports
foreach lib $::env(HANDOFF_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $dir/jinsha_bch.v
link_design jinsha_bch
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set port_names [lsort [dict keys $ports]]

# Port declarations end where the nets begin.
set supply_ports {}
set file [open $dir/jinsha_bch_pg.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} continue
  if {$msb eq ""} {
    dict set supply_ports $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set supply_ports $name\[$bit\] $direction
    }
  }
}
close $file
set expected [dict merge $ports {VDD inout VSS inout}]
check {[lsort [dict keys $supply_ports]] eq [lsort [dict keys $expected]]} \
  "netlists: [llength $port_names] ports, and VDD and VSS besides in the one with supplies[difference [dict keys $expected] [dict keys $supply_ports]]"
set turned {}
dict for {name direction} $expected {
  if {[dict exists $supply_ports $name] && [dict get $supply_ports $name] ne $direction} {
    lappend turned $name
  }
}
check {![llength $turned]} "netlists: port directions agree[expr {[llength $turned] ? ", except $turned" : ""}]"

# abstract
set file [open $dir/jinsha_bch.lef]
set pin ""
set pins {}
set macros {}
while {[gets $file line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> macro]} {
    lappend macros $macro
  } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin {direction "" use "" layers {}}
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^  END (\S+)$} $line -> name]} {
    if {$name ne $pin} {
      error "pin $pin ends as $name"
    }
    set pin ""
  } elseif {[regexp {^\s+DIRECTION (\S+) ;} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {[regexp {^\s+USE (\S+) ;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set current_layer $layer
  } elseif {[regexp {^\s+(RECT|POLYGON) } $line]} {
    dict set pins $pin layers $current_layer [expr {[dict exists $pins $pin layers $current_layer] ? [dict get $pins $pin layers $current_layer] + 1 : 1}]
  }
}
close $file
check {$macros eq "jinsha_bch"} "lef: one macro jinsha_bch, found $macros"
check {[lsort [dict keys $pins]] eq [lsort [dict keys $expected]]} \
  "lef: [dict size $pins] pins against [dict size $expected] ports with supplies[difference [dict keys $expected] [dict keys $pins]]"
set wrong {}
dict for {name port} $pins {
  set direction [expr {[dict exists $expected $name] ? [string toupper [dict get $expected $name]] : ""}]
  set use [expr {$name eq "VDD" ? "POWER" : $name eq "VSS" ? "GROUND" : "SIGNAL"}]
  if {[dict get $port direction] ne $direction || [dict get $port use] ne $use} {
    lappend wrong "$name [dict get $port direction] [dict get $port use]"
  }
}
check {![llength $wrong]} "lef: directions and uses as in the netlist[expr {[llength $wrong] ? ", except [lrange $wrong 0 4]" : ""}]"

# The top connects its TopMetal2 straps to the supply pins by vias, so they must be TopMetal1.
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $pins $supply] ? [dict get $pins $supply layers] : {}}]
  check {[dict keys $layers] eq "TopMetal1"} "lef: $supply shapes by layer: $layers"
}

# timing models
# inputs that have no arc in the functional mode, and why
set without_arcs {
  scan_en {held at 0 by the functional mode's case analysis}
  scan_mode {held at 0 by the functional mode's case analysis}
}
# Revision A1 reads rp_wdata[12:8] into REFRESH_LEVEL (Interface, section Revision A1), so its
# check is given the bits that stay unread as ranges, such as '2-7 13-31'.
set unread {2-31}
if {[info exists ::env(HANDOFF_UNREAD_WDATA)] && $::env(HANDOFF_UNREAD_WDATA) ne ""} {
  set unread $::env(HANDOFF_UNREAD_WDATA)
}
foreach range $unread {
  lassign [split $range -] first last
  for {set bit $first} {$bit <= $last} {incr bit} {
    dict set without_arcs rp_wdata\[$bit\] {read by no register (Interface, sections Register port and Revision A1)}
  }
}
dict for {role corner} $roles {
  read_liberty $dir/jinsha_bch_$role.lib
  set cell [get_lib_cells -quiet jinsha_bch_$corner/jinsha_bch]
  if {$cell eq ""} {
    check 0 "liberty $role: no cell jinsha_bch in a library jinsha_bch_$corner"
    continue
  }
  set signals {}
  set supplies {}
  set members [$cell liberty_port_iterator]
  while {[$members has_next]} {
    set member [$members next]
    if {[$member is_pwr_gnd]} {
      lappend supplies [$member name]
    } elseif {[$member is_bus]} {
      set bits [$member member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        dict set signals [$bit name] [sta::liberty_port_direction $bit]
      }
      $bits finish
    } else {
      dict set signals [$member name] [sta::liberty_port_direction $member]
    }
  }
  $members finish
  check {[lsort [dict keys $signals]] eq $port_names && [lsort $supplies] eq {VDD VSS}} \
    "liberty $role: [dict size $signals] pins and supplies [lsort $supplies][difference $port_names [dict keys $signals]]"
  set turned {}
  dict for {name direction} $signals {
    if {[dict exists $ports $name] && [dict get $ports $name] ne $direction} {
      lappend turned $name
    }
  }
  check {![llength $turned]} "liberty $role: pin directions as in the netlist[expr {[llength $turned] ? ", except $turned" : ""}]"

  set arcs {}
  set sets [$cell timing_arc_sets]
  foreach arc_set $sets {
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        dict incr arcs [$end name]
      }
    }
  }
  set bare {}
  set unexpected {}
  foreach name $port_names {
    set count [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]
    if {[dict exists $without_arcs $name]} {
      if {$count} {
        lappend unexpected $name
      }
    } elseif {!$count} {
      lappend bare $name
    }
  }
  check {![llength $bare] && ![llength $unexpected]} \
    "liberty $role: [llength $sets] timing arc sets, [dict size $without_arcs] pins without arcs as listed[expr {[llength $bare] ? ", also without: [lrange $bare 0 9]" : ""}][expr {[llength $unexpected] ? ", listed but with arcs: $unexpected" : ""}]"
}
set reasons {}
dict for {name reason} $without_arcs {
  dict lappend reasons $reason $name
}
dict for {reason names} $reasons {
  puts "no arcs: [llength $names] pins [lindex $names 0] to [lindex $names end], $reason"
}

# parasitics onto the netlist
dict for {role corner} $roles {
  read_spef -name $role $dir/jinsha_bch_$role.spef
  sta::redirect_string_begin
  report_parasitic_annotation -name $role -report_unannotated
  lassign [loaded_unannotated [sta::redirect_string_end]] unannotated loaded
  check {![llength $loaded]} \
    "spef $role: $unannotated drivers unannotated, [llength $loaded] of them with a load[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}]"
}

# constraints onto the netlist
foreach mode {func shift} {
  sta::redirect_string_begin
  set status [catch {read_sdc -mode $mode $dir/jinsha_bch_$mode.sdc} message]
  set said [sta::redirect_string_end]
  set complaints [regexp -all -inline -line {^.*(?:Warning|Error).*$} "$said\n[expr {$status ? $message : ""}]"]
  check {!$status && ![llength $complaints]} "sdc $mode: read onto the netlist[expr {[llength $complaints] ? ", [llength $complaints] complaints: [lrange $complaints 0 2]" : ""}]"
}

finish
