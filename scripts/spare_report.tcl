read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set expect_free [expr {[info exists ::env(SPARE_EXPECT_FREE)] && $::env(SPARE_EXPECT_FREE) eq "1"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc is_tie {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Loads of a flip-flop output, followed through buffers: scan inputs and chain ends, and the rest.
proc scan_loads {net} {
  set chained 0
  set others 0
  if {$net eq "NULL"} {
    return {0 0}
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master]} continue
    if {[[$load getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$inst getName]]} {
      set chained 1
    } elseif {[[$load getMTerm] getName] eq "GATE" && [string match spare_*_clock_gate [$inst getName]]} {
      continue
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lassign [scan_loads [[$inst findITerm X] getNet]] more_chained more_others
      set chained [expr {$chained || $more_chained}]
      set others [expr {$others || $more_others}]
    } else {
      set others 1
    }
  }
  return [list $chained $others]
}

# a planted fault for the check's own test: one spare input left open
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) eq "open_input"} {
  foreach inst [$block getInsts] {
    if {[string match spare_*_nand2_1_0 [$inst getName]]} {
      $inst setDoNotTouch 0
      [[$inst findITerm A] getNet] setDoNotTouch 0
      [$inst findITerm A] disconnect
      break
    }
  }
}

# spare flip-flops that an ECO renamed after the registers they hold
set renamed {}
if {[info exists ::env(SPARE_RENAMED)] && $::env(SPARE_RENAMED) ne ""} {
  set file [open $::env(SPARE_RENAMED)]
  while {[gets $file line] >= 0} {
    dict set renamed [lindex $line 1] 1
  }
  close $file
}

# spares, free or used
set spares {}
set used {}
set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![dict exists $renamed [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  lappend spares $inst
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $::dbu / $::dbu}]
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set free 1
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set name [[$pin getMTerm] getName]
    set net [$pin getNet]
    set direction [[$pin getMTerm] getIoType]
    if {$net eq "NULL"} {
      if {$direction eq "INPUT"} {
        fail "[$inst getName]/$name is open"
      }
      continue
    }
    if {$direction eq "INPUT"} {
      if {$name in {CLK SCD SCE} || ($master eq "sg13g2_slgcp_1" && $name eq "GATE")} continue
      if {![is_tie $net]} {
        set free 0
      }
    } elseif {[string match sg13g2_tie* $master]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && ![string match spare_* [[$load getInst] getName]]} {
          set free 0
        }
      }
    } elseif {$master ne "sg13g2_slgcp_1" && $name ne "Q"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set free 0
      }
    }
  }
  if {[string match sg13g2_sdfrbpq* $master]} {
    lassign [scan_loads [[$inst findITerm Q] getNet]] chained others
    if {!$chained} {
      fail "[$inst getName] is in no scan chain"
    }
    if {$others} {
      set free 0
    }
  }
  # a group's gate is free while its own first flip-flop holds it
  if {$master eq "sg13g2_slgcp_1"} {
    set enable [[$inst findITerm GATE] getNet]
    regexp {^(.*)_clock_gate$} [$inst getName] -> group
    if {$enable eq "NULL" || [$enable getName] ne "${group}_flop_0_q"} {
      set free 0
    }
  }
  if {!$free} {
    lappend used $inst
  }
}
if {![llength $spares]} {
  fail "the database holds no spare cells"
}
if {$expect_free && [llength $used]} {
  fail "[llength $used] spares are in use in a database that should hold free spares only: [lmap inst [lrange $used 0 4] {$inst getName}]"
}

# mix
set by_type {}
set used_by_type {}
foreach inst $spares {
  dict incr by_type [[$inst getMaster] getName]
}
foreach inst $used {
  dict incr used_by_type [[$inst getMaster] getName]
}
set groups {}
foreach inst $spares {
  if {[regexp {^(spare_[a-z]*_?[0-9]+)_} [$inst getName] -> group]} {
    dict set groups $group 1
  }
}
puts "spares [llength $spares] in [dict size $groups] groups, area [format %.1f $area] um2, used [llength $used]"
puts [format "%-20s %6s %6s" cell count used]
foreach type [lsort [dict keys $by_type]] {
  set in_use [expr {[dict exists $used_by_type $type] ? [dict get $used_by_type $type] : 0}]
  puts [format "%-20s %6d %6d" $type [dict get $by_type $type] $in_use]
}
foreach inst $used {
  puts "used [$inst getName]"
}

# power from a sign-off run's table
if {[info exists ::env(SPARE_POWER)] && $::env(SPARE_POWER) ne ""} {
  set file [open $::env(SPARE_POWER)]
  gets $file
  set total 0.0
  set count 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[string match spare_* [lindex $fields 0]] || [dict exists $renamed [lindex $fields 0]]} {
      set total [expr {$total + [lindex $fields 5]}]
      incr count
    }
  }
  close $file
  if {$count != [llength $spares]} {
    fail "the power table lists $count spares of [llength $spares]"
  }
  puts [format "power of the spares %.3f uW" [expr {$total * 1e6}]]
}

# distance from the registers of each unit to the nearest free spare of each type
set free_spares {}
foreach inst $spares {
  if {[lsearch -exact $used $inst] < 0} {
    dict lappend free_spares [regsub {_[0-9]+$} [[$inst getMaster] getName] {}] [center $inst]
  }
}
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [dict exists $renamed $name] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  dict lappend units $unit [center $inst]
}
puts [format "%-22s %-20s %8s %8s" unit cell "p95 um" "worst um"]
dict for {unit points} $units {
  foreach type [lsort [dict keys $free_spares]] {
    set distances {}
    foreach point $points {
      lassign $point x y
      set best 1e12
      foreach spare [dict get $free_spares $type] {
        set distance [expr {abs($x - [lindex $spare 0]) + abs($y - [lindex $spare 1])}]
        if {$distance < $best} {
          set best $distance
        }
      }
      lappend distances $best
    }
    set distances [lsort -real $distances]
    set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]
    puts [format "%-22s %-20s %8.0f %8.0f" $unit $type $p95 [lindex $distances end]]
  }
}

if {[info exists ::env(SPARE_BOXES)]} {
  set file [open $::env(SPARE_BOXES) w]
  foreach inst $spares {
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" [expr {[lsearch -exact $used $inst] < 0 ? "free" : "used"}] \
      [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
  }
  close $file
}

if {$failures} {
  puts "spares: FAIL, $failures problems"
  exit 1
}
puts "spares: PASS, [llength $spares] spares, [llength $used] in use"
