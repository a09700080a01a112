set db $::env(OWN_DB)
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set spef $::env(OWN_SPEF)
set report $::env(OWN_REPORT)
foreach path [concat $db $::env(OWN_SDC) $::env(OWN_LIBS)] {
  if {![file readable $path]} {
    utl::error FLW 981 "$path cannot be read."
  }
}

# design, parasitics and constraints
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]

# A planted fault delays the clock of one SRAM by a chain of delay cells, as a late macro
# branch would.
if {[info exists ::env(OWN_FAULT)] && $::env(OWN_FAULT) eq "late_sram_clock"} {
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro $inst
      break
    }
  }
  set clock_pin [$macro findITerm A_CLK]
  set net [$clock_pin getNet]
  set location [[$macro getBBox] xMin]
  for {set stage 0} {$stage < 4} {incr stage} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] fault_clock_delay_$stage]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_net_$stage]
    [$delay findITerm X] connect $net
    $delay setLocation $location [[$macro getBBox] yMin]
    $delay setPlacementStatus PLACED
  }
  $clock_pin disconnect
  $clock_pin connect $net
  utl::info FLW 982 "Clock of [$macro getName] delayed by four delay cells."
}

if {[file readable $spef] && [file mtime $spef] >= [file mtime $db]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the flow's set_wire_rc, since no SPEF newer than the database exists"
}

# Before the clock tree the SRAMs hang on the clock port, and propagated latencies of one
# unbuffered net mean nothing, so clocks then stay ideal.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm A_CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {^sg13g2_(buf|inv)} [[$driver getMaster] getName]]} {
      incr tree_buffers
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}
if {$tree_buffers} {
  set ::clock_tree_built 1
  set clocks "propagated"
} else {
  set clocks "ideal, since the SRAM clocks have no tree yet"
}
foreach sdc $::env(OWN_SDC) {
  read_sdc $sdc
}
if {$tree_buffers} {
  set_propagated_clock [all_clocks]
}

# hold slack at every SRAM input
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
if {![llength $macros]} {
  utl::error FLW 983 "The database holds no SRAM."
}
set rows {}
set delay_cells {}
set hold_buffers {}
set constant 0
set untimed {}
set negative 0
set worst ""
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} [get_property $pin lib_pin_name]]} continue
    set name [get_full_name $pin]
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {![llength $ends]} {
      # A tied pin has no path. Any other pin without one is a hole in the constraints and fails.
      set tied 0
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {$tied} {
        incr constant
      } else {
        lappend untimed $name
      }
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]

    # delay cells and hold buffers on the data path of the worst hold path
    set delays 0
    set buffers 0
    foreach path_pin [[$end path] pins] {
      if {[$path_pin is_top_level_port] || [sta::is_clock $path_pin] || ![$path_pin is_driver]} continue
      set inst [$path_pin instance]
      set master [[$inst cell] name]
      set inst_name [get_full_name $inst]
      if {[string match sg13g2_dlygate* $master]} {
        incr delays
        dict set delay_cells $inst_name 1
      } elseif {[regexp {(^|/)hold[0-9]+$} $inst_name]} {
        incr buffers
        dict set hold_buffers $inst_name 1
      }
    }
    lappend rows [list $slack $name $delays $buffers]
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
}

set out [open $report w]
puts $out "SRAM input hold, mode $mode, corner $corner"
puts $out "Database: $db"
puts $out "Parasitics: $parasitics"
puts $out "Clocks: $clocks"
puts $out ""
puts $out [format "%d pins timed, %d tied, %d untimed" [llength $rows] $constant [llength $untimed]]
puts $out [format "%d delay cells and %d hold buffers on these paths" [dict size $delay_cells] [dict size $hold_buffers]]
puts $out [format "%d pins with negative hold slack" $negative]
puts $out ""
puts $out [format "%9s  %6s  %7s  %s" "slack ns" "delays" "buffers" "pin"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name delays buffers
  puts $out [format "%9.3f  %6d  %7d  %s" $slack $delays $buffers $name]
}
foreach name $untimed {
  puts $out "untimed  $name"
}
close $out

set failures [expr {$negative + [llength $untimed]}]
if {![llength $rows]} {
  incr failures
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
if {!$tree_buffers} {
  append verdict " (ideal clocks)"
}
set worst_text [expr {[llength $worst] ? [format "worst %.3f ns at %s" {*}$worst] : "no timed pin"}]
puts [format "sram hold %s %s: %s, %d pins, %s, %d negative, %d untimed, %d delay cells, %d hold buffers" \
  $mode $corner $verdict [llength $rows] $worst_text $negative [llength $untimed] \
  [dict size $delay_cells] [dict size $hold_buffers]]
if {$failures} {
  exit 1
}
