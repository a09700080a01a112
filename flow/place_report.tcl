read_db $::env(REPORT_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc unit {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "port"}]
}

# worst paths, one per endpoint, with their logic depth
proc path_rows {side count} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [[$path_end path] pins]
    set levels 0
    set start ""
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        set start [get_full_name $pin]
        break
      }
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input" && [regexp {/(CLK|A_CLK)$} $name]} {
        set start [regsub {/(CLK|A_CLK)$} $name ""]
        break
      }
      if {[get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    lappend rows [list [$path_end slack] $levels $start [get_full_name [lindex $pins 0]]]
  }
  return $rows
}

puts "== summary"
puts "setup wns [ns [sta::worst_slack_cmd max]] ns"
puts "setup tns [ns [sta::total_negative_slack_cmd max]] ns"
puts "hold wns [ns [sta::worst_slack_cmd min]] ns"
set violations 0
set unit_pairs {}
foreach row [path_rows max 100000] {
  lassign $row slack levels start end
  if {$slack >= 0} continue
  incr violations
  set key "[unit $start] -> [unit $end]"
  if {![dict exists $unit_pairs $key] || $slack < [lindex [dict get $unit_pairs $key] 0]} {
    dict set unit_pairs $key [list $slack $levels]
  }
  dict lappend counts $key 1
}
puts "setup endpoints failing $violations"

puts "== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

puts "== failing endpoints by unit"
foreach key [dict keys $unit_pairs] {
  lassign [dict get $unit_pairs $key] slack levels
  puts [format "%-48s worst %8s ns  levels %3d  endpoints %d" $key [ns $slack] $levels [llength [dict get $counts $key]]]
}

puts "== worst setup paths"
foreach row [path_rows max 25] {
  lassign $row slack levels start end
  puts [format "%8s ns  %3d levels  %s -> %s" [ns $slack] $levels $start $end]
}

puts "== worst path"
report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3

puts "== worst hold paths"
foreach row [path_rows min 10] {
  lassign $row slack levels start end
  puts [format "%8s ns  %3d levels  %s -> %s" [ns $slack] $levels $start $end]
}

# trial global route, for the congestion only
if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
  puts "== congestion"
  source $::env(REPORT_FASTROUTE)
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_CONGESTION)
}
puts "== complete"
