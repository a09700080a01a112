read_db $::env(CI_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

puts "== constraints"
read_sdc $::env(CI_SDC)
check_setup -verbose

puts "== supplies"
check_power_grid -net VDD
check_power_grid -net VSS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

puts "== placement"
check_placement -verbose

puts "== complete"
