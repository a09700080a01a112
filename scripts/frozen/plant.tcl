# deliberate test faults for the frozen-layout comparison
read_db $::env(PLANT_DB)
set block [ord::get_db_block]
set planted 0

if {$::env(PLANT_FAULT) eq "sram_moved"} {
  foreach inst [$block getInsts] {
    if {!$planted && [[$inst getMaster] getType] eq "BLOCK"} {
      set status [$inst getPlacementStatus]
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[lindex $location 0] + 480}] [lindex $location 1]
      $inst setPlacementStatus $status
      puts "planted: [$inst getName] moved east by 0.48 um"
      set planted 1
    }
  }
}

if {$::env(PLANT_FAULT) eq "strap_removed"} {
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {!$planted && ![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        puts "planted: VDD Metal5 strap at [$box xMin] [$box yMin] removed"
        odb::dbSBox_destroy $box
        set planted 1
      }
    }
  }
}

if {!$planted} {
  utl::error FLW 951 "fault $::env(PLANT_FAULT) was not planted"
}
write_db $::env(PLANT_OUTPUT)
