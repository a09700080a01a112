read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc has_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  return 0
}

# Each chain is followed back from scan_out through buffers, delay cells and inverters to
# scan_in. The count and the polarity become the testbench's expectation.
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr flops
  }
}

set lines {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    puts "ERROR chain $chain has no scan_in or scan_out port"
    lappend lines "$chain -1 0"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set problem ""
  set seen {}
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "an unconnected pin"
      break
    }
    if {[has_port $net "scan_in\[$chain\]"]} break
    set output [driver $net]
    if {$output eq ""} {
      set problem "net [$net getName], which has no driver"
      break
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen $inst]} {
      set problem "a loop at [$inst getName]"
      break
    }
    dict set seen $inst 1
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr length
      if {[[$output getMTerm] getName] eq "Q_N"} {
        incr inversions
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set problem "[$inst getName] ($master)"
    }
  }
  if {$problem ne ""} {
    puts "ERROR chain $chain is cut after $length flip-flops from scan_out, at $problem"
    lappend lines "$chain -1 0"
  } else {
    puts "INFO chain $chain: $length flip-flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
    lappend lines "$chain $length [expr {$inversions % 2}]"
    incr chained $length
  }
}

puts "INFO $chained of $flops scan flip-flops traced on chains"
set file [open $::env(SCAN_CHAINS) w]
puts $file "flops $flops"
foreach line $lines {
  puts $file "chain $line"
}
close $file
