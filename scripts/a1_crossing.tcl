foreach lib $::env(CROSSING_LIBS) {
  read_liberty $lib
}
read_db $::env(CROSSING_DB)
if {[info exists ::env(CROSSING_SPEF)] && [file readable $::env(CROSSING_SPEF)]} {
  read_spef $::env(CROSSING_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
set_propagated_clock [all_clocks]

# Every path from a REFRESH_LEVEL payload flip-flop into core_clk must end on the payload's
# maximum delay, and none may carry a hold check.
set failures 0
set launches [get_cells -quiet {u_reg_port/request_refresh_level*}]
if {[llength $launches] != 5} {
  puts "FAIL [llength $launches] payload flip-flops found, not 5"
  exit 1
}
foreach cell $launches {
  set name [get_full_name $cell]
  set setup [find_timing_paths -from $cell -to [get_clocks core_clk] -path_delay max -group_path_count 20 -endpoint_path_count 1]
  if {![llength $setup]} {
    puts "FAIL $name: no path into core_clk"
    incr failures
  }
  foreach path $setup {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![$path is_path_delay]} {
      puts [format "FAIL %s to %s: timed as a %s check, not by the payload bound" $name $endpoint \
        [expr {[$path is_unconstrained] ? "unconstrained" : "synchronous"}]]
      incr failures
    } else {
      puts [format "bounded %s to %s, slack %.3f ns" $name $endpoint [get_property $path slack]]
    }
  }
  foreach path [find_timing_paths -from $cell -to [get_clocks core_clk] -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    if {![$path is_unconstrained]} {
      puts "FAIL $name to [get_full_name [get_property $path endpoint]]: carries a hold check"
      incr failures
    }
  }
}
if {$failures} {
  puts "crossing: FAIL, $failures problems"
  exit 1
}
puts "crossing: PASS, [llength $launches] payload flip-flops bounded into core_clk without hold checks"
