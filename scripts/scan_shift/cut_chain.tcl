read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# walk back from scan_out through buffers to the flip-flop halfway along the chain
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flops {}
while {[set inst [driver $net]] ne ""} {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm SCD] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
  if {$net eq "NULL"} break
}
if {[llength $flops] < 2} {
  utl::error FLW 951 "Chain $chain has [llength $flops] flip-flops, too few to cut."
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SCD] disconnect

utl::info FLW 952 "Scan input of [$flop getName] cut, flip-flop [expr {[llength $flops] / 2}] of [llength $flops] from scan_out\[$chain\]."
write_db $::env(FAULT_OUTPUT)
