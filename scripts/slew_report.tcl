foreach path [concat $::env(OWN_DB) $::env(OWN_SPEF) $::env(OWN_SDC) $::env(OWN_LIBS)] {
  if {![file readable $path]} {
    utl::error FLW 981 "$path cannot be read."
  }
}

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_db $::env(OWN_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(OWN_SPEF)] 1]
read_spef $::env(OWN_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(OWN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# every pin with a slew, by threshold
set thresholds {0.75 1.0 1.5}
set counts [dict create 0.75 0 1.0 0 1.5 0]
set pins 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} continue
  incr pins
  foreach threshold $thresholds {
    if {$slew > $threshold} {
      dict incr counts $threshold
    }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {!$pins} {
  utl::error FLW 982 "No pin has a slew."
}
puts [format "slews $::env(OWN_CORNER): %d pins, over 0.75 ns %d, over 1.0 ns %d, over 1.5 ns %d, worst %.3f ns at %s" \
  $pins [dict get $counts 0.75] [dict get $counts 1.0] [dict get $counts 1.5] $worst $worst_pin]
