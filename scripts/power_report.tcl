set run $::env(POWER_RUN)
set table $run/power/instances.tsv
set summary $run/report.json
set clock_ports $::env(POWER_CLOCKS)
set subunits $::env(POWER_SUBUNITS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach path [list $table $summary $::env(POWER_DB)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}

# power of each instance
set file [open $table]
set header [gets $file]
if {$header ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
  fail "$table has the header '$header'"
}
set number {^-?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
set row 1
set power {}
set file_total 0.0
while {[gets $file line] >= 0} {
  incr row
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "$table line $row has [llength $fields] fields, not 6"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [lrange $fields 2 end] {
    if {![regexp $number $value]} {
      fail "$table line $row: '$value' is not a number"
    }
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-5 * abs($total) + 1e-15} {
    fail "$table line $row: total $total is not the sum of its parts"
  }
  if {[dict exists $power $name]} {
    fail "$table line $row: $name is listed twice"
  }
  dict set power $name [list $cell $internal $switching $leakage $total]
  set file_total [expr {$file_total + $total * 1e3}]
}
close $file
set file_count [dict size $power]
if {!$file_count || $file_total <= 0} {
  fail "$table lists no instance with power"
}

# total of the sign-off run
set file [open $summary]
set text [read $file]
close $file
if {![regexp {"power_mw":\s*\{\s*"value":\s*([-0-9.eE+]+)} $text -> reported]} {
  fail "$summary has no power_mw figure"
}

read_db $::env(POWER_DB)
set block [ord::get_db_block]

# The table drops the escapes of the database's names, so a clock buffer named after a
# hierarchical net has plain slashes there. The hierarchy is taken from the database's names.
set instances {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $instances $name]} {
    fail "two database instances read $name once the escapes are dropped"
  }
  dict set instances $name $inst
  if {![dict exists $power $name]} {
    fail "$name ([[$inst getMaster] getName]) is in the database but not in $table"
  }
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $power $name] 0] ne $master} {
    fail "$name is a $master in the database but a [lindex [dict get $power $name] 0] in $table"
  }
}
dict for {name values} $power {
  if {![dict exists $instances $name]} {
    fail "$name ([lindex $values 0]) is in $table but not in the database"
  }
}

proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv)_} $master
}

proc input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock trees, forward from each port through buffers, inverters and clock gates
set tree {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port in the database"
  }
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_repeater $master] && ![string match sg13g2_slgcp_* $master]} continue
      if {[is_repeater $master]} {
        dict set tree [$inst getName] $port
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# clock gate or port behind a flip-flop
proc clock_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list free [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list other "undriven net [$net getName]"]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return [list gated [$driver getName]]
    }
    if {![is_repeater $master]} {
      return [list other "$master [$driver getName]"]
    }
    set inputs [input_of $driver]
    if {![llength $inputs]} {
      return [list other "$master [$driver getName] with no input"]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# part of each instance
set inserted {^(hold|place|wire|fanout|max_length|load_slew|split|rebuffer|input|output|scan_out_buffer)[0-9_]}
set physical {^sg13g2_(tie|fill|decap|antenna)}
set sources {}
set free_ports {}
set sums {}
set file [open $::env(POWER_CELLS) w]
puts $file [join {instance cell part group unit subunit clock source total_w} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set path [split [string map {\\/ \x01} $name] /]
  set leaf [string map {\\ {} \x01 /} [lindex $path end]]
  set unit [expr {[llength $path] > 1 ? [string map {\\ {}} [lindex $path 0]] : "(top)"}]
  set subunit ""
  if {[llength $path] > 2} {
    set subunit [regsub -all {\[[0-9]+\]} [string map {\\ {}} [join [lrange $path 0 1] /]] {[*]}]
    if {$subunit ni $subunits} {
      set subunit ""
    }
  }
  regsub {_?[0-9].*$} $leaf {} prefix
  regsub {^(clkbuf|clkload|delaybuf).*} $prefix {\1} prefix
  set clock ""
  set origin ""
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set part sram
    set group $master
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    set part flop
    set group $master
    set pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
        set pin $iterm
      }
    }
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
      fail "$name ($master) has no connected clock pin"
    }
    set net [$pin getNet]
    if {![dict exists $sources [$net getName]]} {
      dict set sources [$net getName] [clock_source $net]
    }
    lassign [dict get $sources [$net getName]] clock origin
    if {$clock eq "free"} {
      dict incr free_ports $origin
    }
    if {$clock eq "other"} {
      dict set clocked_otherwise $name $origin
    }
  } elseif {[dict exists $tree $name]} {
    set part tree
    set group [dict get $tree $name]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set part gate
    set group $master
  } elseif {[string match sg13g2_dlygate* $master] || ([is_repeater $master] && [regexp $inserted $leaf])} {
    set part inserted
    set group [expr {[regexp $inserted $leaf] ? "$prefix*" : $master}]
  } elseif {[regexp $physical $master] || [[$inst getMaster] getType] ne "CORE"} {
    set part physical
    set group $master
  } else {
    set part logic
    set group $master
  }

  set key [string map {\\ {}} $name]
  lassign [dict get $power $key] cell internal switching leakage total
  set values [list 1 $internal $switching $leakage $total]
  set keys [list [list part $part] [list group $part $group]]
  if {$part eq "tree"} {
    lappend keys [list group $part "$group $master"] [list name $group $prefix*]
  }
  if {$part in {flop logic inserted}} {
    lappend keys [list unit $part $unit $clock]
    if {$subunit ne ""} {
      lappend keys [list unit $part $subunit $clock]
    }
  }
  if {$part eq "sram"} {
    lappend keys [list sram $key]
  }
  foreach sum $keys {
    if {![dict exists $sums $sum]} {
      dict set sums $sum {0 0 0 0 0}
    }
    set updated {}
    foreach old [dict get $sums $sum] new $values {
      lappend updated [expr {$old + $new}]
    }
    dict set sums $sum $updated
  }
  puts $file [join [list $key $master $part $group $unit $subunit $clock $origin $total] \t]
}
close $file

# tables, power in mW
set out [open $::env(POWER_REPORT) w]
proc line {text} {
  puts $::out $text
  puts $text
}
proc figures {key} {
  if {![dict exists $::sums $key]} {
    return {0 0 0 0 0}
  }
  lassign [dict get $::sums $key] count internal switching leakage total
  list $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]
}
proc row {label key} {
  lassign [figures $key] count internal switching leakage total
  line [format "%-44s %7d %9.3f %9.3f %8.4f %9.3f %6.1f%%" $label $count $internal $switching $leakage \
    $total [expr {100.0 * $total / $::file_total}]]
}

set parts {
  tree "clock trees"
  flop "flip-flops"
  gate "clock gates"
  inserted "delay cells and inserted buffers"
  logic "combinational logic"
  sram "SRAMs"
  physical "tie, fill and antenna cells"
}

line "Power by part in mW, typical corner, workload activity"
line "Table $table"
line "Database $::env(POWER_DB)"
line ""
line [format "%-44s %7s %9s %9s %8s %9s %7s" part cells internal switching leakage total share]
set sum {0 0 0 0 0}
foreach {part title} $parts {
  row $title [list part $part]
  set added {}
  foreach old $sum new [figures [list part $part]] {
    lappend added [expr {$old + $new}]
  }
  set sum $added
  set groups {}
  foreach key [dict keys $sums] {
    if {[lindex $key 0] eq "group" && [lindex $key 1] eq $part} {
      lappend groups [lindex $key 2]
    }
  }
  if {$part eq "logic"} continue
  foreach group [lsort $groups] {
    row "  $group" [list group $part $group]
  }
  if {$part eq "tree"} {
    foreach key [lsort [dict keys $sums {name *}]] {
      row "  [lindex $key 1] [lindex $key 2]" $key
    }
  }
}
lassign $sum part_count internal switching leakage part_total
line [format "%-44s %7d %9.3f %9.3f %8.4f %9.3f" "total of the parts" $part_count $internal $switching $leakage \
  $part_total]
line [format "%-44s %7d %37s %9.3f" "sum of the table" $file_count "" $file_total]
line [format "%-44s %7s %37s %9.3f" "power_mw of the sign-off run" "" "" $reported]
line ""
line "Clock trees hold every buffer and inverter that is reached from a clock port through buffers,"
line "inverters and clock gates, the dummy loads among them. The delay cells are every sg13g2_dlygate,"
line "and the inserted buffers are the other buffers and inverters off the clock nets whose names begin"
line "with hold, place, wire, fanout, max_length, load_slew, split, rebuffer, input, output or scan_out_buffer."
line "Combinational logic is every other standard cell except ties, fill and antenna diodes."
lassign [figures {part tree}] - - - - tree_total
lassign [figures {part flop}] - flop_internal
line ""
line [format "Clock network, counted as the clock trees plus the internal power of the flip-flops: %.3f mW" \
  [expr {$tree_total + $flop_internal}]]

# flip-flops and logic by unit
set units {}
foreach key [dict keys $sums {unit *}] {
  dict set units [lindex $key 2] 1
}
set units [lsort [dict keys $units]]
line ""
line "Flip-flops by unit, gated behind a clock gate or free-running from a port"
line [format "%-44s %7s %9s %7s %9s %7s %9s" unit gated mW free mW total mW]
foreach unit $units {
  lassign [figures [list unit flop $unit gated]] gated_count - - - gated_total
  lassign [figures [list unit flop $unit free]] free_count - - - free_total
  lassign [figures [list unit flop $unit other]] other_count - - - other_total
  set count [expr {$gated_count + $free_count + $other_count}]
  if {!$count} continue
  set label [expr {[string match */* $unit] ? "  $unit" : $unit}]
  line [format "%-44s %7d %9.3f %7d %9.3f %7d %9.3f" $label $gated_count $gated_total $free_count $free_total \
    $count [expr {$gated_total + $free_total + $other_total}]]
}
set ports {}
dict for {port count} $free_ports {
  lappend ports "$port $count"
}
line "Free-running flip-flops by port: [join $ports {, }]"
if {[info exists clocked_otherwise]} {
  line "Flip-flops clocked through other cells: [dict size $clocked_otherwise], for example\
    [lindex [dict keys $clocked_otherwise] 0] from [lindex [dict values $clocked_otherwise] 0]"
} else {
  line "Every flip-flop is gated or free-running."
}

line ""
line "Combinational logic by unit, with the unit's delay cells and inserted buffers beside it"
line [format "%-44s %7s %9s %7s %9s" unit logic mW buffers mW]
foreach unit $units {
  lassign [figures [list unit logic $unit ""]] count - - - total
  lassign [figures [list unit inserted $unit ""]] buffer_count - - - buffer_total
  if {!$count && !$buffer_count} continue
  set label [expr {[string match */* $unit] ? "  $unit" : $unit}]
  line [format "%-44s %7d %9.3f %7d %9.3f" $label $count $total $buffer_count $buffer_total]
}

line ""
line "SRAMs"
line [format "%-60s %9s %9s %8s %9s" instance internal switching leakage total]
foreach key [lsort [dict keys $sums {sram *}]] {
  lassign [figures $key] - internal switching leakage total
  line [format "%-60s %9.3f %9.3f %8.4f %9.3f" [lindex $key 1] $internal $switching $leakage $total]
}
close $out

# every instance in exactly one part, and the parts add up to the table
if {$part_count != $file_count || abs($part_total - $file_total) > 1e-6 * $file_total} {
  fail [format "the parts hold %d instances and %.6f mW, the table %d and %.6f mW" $part_count $part_total \
    $file_count $file_total]
}
if {abs($file_total - $reported) > 1e-3} {
  fail [format "the table sums to %.4f mW, the sign-off run reports %.4f mW" $file_total $reported]
}
puts [format "power: PASS, %d instances, %.3f mW in %d parts" $file_count $file_total [expr {[llength $parts] / 2}]]
