set db $::env(OWN_DB)
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
set spef $::env(OWN_SPEF)
set report $::env(OWN_REPORT)
foreach path [concat $db $::env(OWN_SDC) $::env(OWN_LIBS)] {
  if {![file readable $path]} {
    utl::error FLW 971 "$path cannot be read."
  }
}

# design, parasitics and constraints
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_db $db
if {[file readable $spef] && [file mtime $spef] >= [file mtime $db]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the flow's set_wire_rc, since no SPEF newer than the database exists"
}
set ::clock_tree_built 1
foreach sdc $::env(OWN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# clock-path slew limits as the constraints hold them
# write_sdc gives every set_max_transition in one form, whichever way the SDC wrote it. A limit
# with -data_path alone leaves the clock path free.
set written [file rootname $report].constraints.sdc
write_sdc $written
set limits {}
set file [open $written]
foreach line [split [read $file] \n] {
  if {![regexp {^set_max_transition\s+(.*)\[get_clocks\s+\{?([^\]\}]*)\}?\]\s*$} $line -> options clocks]} continue
  if {[string match *-data_path* $options]} continue
  if {![regexp {(-?[0-9]+(\.[0-9]+)?)\s*$} $options -> value]} {
    utl::error FLW 972 "Cannot read the limit in: $line"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
close $file

# Each tree is followed from its port through every cell that is not a register, so buffers,
# clock gates and muxes all count, and stops at register clock pins.
proc tree {source} {
  set pins [list $source]
  set sinks {}
  set pending [list [[$source term] net]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      lappend pins $pin
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend pins $output
        if {[$output net] ne "NULL"} {
          lappend pending [$output net]
        }
      }
    }
  }
  return [list $pins $sinks]
}

set out [open $report w]
puts $out "Clock tree, mode $mode, corner $corner"
puts $out "Database: $db"
puts $out "Parasitics: $parasitics"
puts $out ""

# cells in series between a macro clock pin and the tree net that its own buffer hangs on
proc macro_stages {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(sram_clock_buffer|clock_delay_buffer)_} [get_full_name $cell]]} break
    set cells [linsert $cells 0 [get_property $cell ref_name]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return "[llength $cells] stages ([join $cells {, }])"
}

set failures 0
set summary {}
set reached 0
set tree_cells 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    utl::error FLW 973 "$name has [llength $sources] sources, not one port."
  }
  set source [lindex $sources 0]
  if {![$source is_top_level_port]} {
    utl::error FLW 973 "$name starts at [get_full_name $source], which is not a port."
  }
  lassign [tree $source] pins sinks
  incr reached [llength $sinks]

  # insertion delay at the rising edge, late arrival
  set latencies {}
  set macro_latencies {}
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 974 "No clock arrival at [get_full_name $sink]."
    }
    lappend latencies $arrival
    set cell [get_cells -of_objects $sink]
    if {[string match RM_* [get_property $cell ref_name]]} {
      lappend macro_latencies [format "%s %.3f, slew %.3f, %s" [get_full_name $sink] $arrival \
        [get_property $sink slew_max] [macro_stages $sink]]
    }
  }
  if {![llength $latencies]} {
    utl::error FLW 975 "$name reaches no register."
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

  # slew at every pin of the tree
  set cells {}
  set worst 0.0
  set worst_pin ""
  set over {}
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 976 "No slew at [get_full_name $pin]."
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [format "%s %.3f" [get_full_name $pin] $slew]
    }
    if {[get_property $pin direction] eq "output"} {
      dict incr cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set buffers [tcl::mathop::+ 0 {*}[dict values $cells]]
  dict for {master count} $cells {
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      incr tree_cells $count
    }
  }

  puts $out "$name"
  puts $out [format "  sinks %d (%d macros), tree cells %d" [llength $sinks] [llength $macro_latencies] $buffers]
  dict for {master count} $cells {
    puts $out [format "    %-24s %d" $master $count]
  }
  puts $out [format "  insertion delay %.3f to %.3f ns, mean %.3f ns (late arrival of the rising edge)" $earliest $latest $mean]
  puts $out [format "  skew %.3f ns (latest minus earliest register clock pin)" [expr {$latest - $earliest}]]
  foreach line $macro_latencies {
    puts $out "    macro clock pin $line"
  }
  puts $out [format "  worst slew %.3f ns at %s, over %d pins" $worst $worst_pin [llength $pins]]
  if {$limit eq ""} {
    puts $out "  no clock-path slew limit in the SDC"
    set judged "no limit"
  } else {
    puts $out [format "  clock-path slew limit %.3f ns, %d pins over" $limit [llength $over]]
    foreach line [lrange $over 0 49] {
      puts $out "    over $line"
    }
    if {[llength $over]} {
      incr failures
    }
    set judged [format "limit %.3f, %d over" $limit [llength $over]]
  }
  puts $out ""
  lappend summary [format "%s insertion %.3f-%.3f skew %.3f slew %.3f (%s)" \
    $name $earliest $latest [expr {$latest - $earliest}] $worst $judged]
}

# Every register clock pin must be reached, or the figures above leave some out.
set registers [llength [all_registers -clock_pins]]
if {$reached != $registers} {
  puts $out "$reached of $registers register clock pins reached from the clock ports"
  incr failures
}

# the tool's own view, for reference
close $out
sta::redirect_file_append_begin $report
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end

set state [expr {$tree_cells ? "" : ", no clock buffers yet"}]
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "clocks $mode $corner: $verdict, [join $summary {; }]$state"
if {$failures} {
  exit 1
}
