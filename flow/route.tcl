set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [$diode getHeight]

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set name "sram_antenna_$::sram_diodes"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::sram_diodes
}

# diodes at the SRAM pins
# The SRAM abstract has no antenna values, so neither the router nor check_antennas sees the gates
# behind its inputs or the wire that its outputs hang on a gate. Each SRAM input, and each gate
# input that an SRAM output drives, gets an sg13g2_antennanp beside it. They go in before global
# routing, so that the repair after it sees their load.
set ::sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [[$pin getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      lassign [pin_center $pin] x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        add_diode $net $x [expr {[$box yMin] - 2 * $row_height}]
      } else {
        add_diode $net $x [expr {[$box yMax] + $row_height}]
      }
    } elseif {$direction eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
        if {[[$load getInst] getMaster] eq $diode} continue
        lassign [pin_center $load] x y
        add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 821 "$::sram_diodes antenna diodes added at SRAM pins."
global_connect
detailed_placement
check_placement -verbose

# repair margins
# Nets that detour around the SRAM bank carry more capacitance after extraction than the global
# route's estimate shows. A 1.4 mm read-select net passed repair and then missed its slew limit by
# 0.65 ns, and a margin of 30% still left such nets on their smallest drivers. The repair after
# global routing therefore aims at half of each slew and capacitance limit.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 50

# keep-outs over the spare gates' outputs, released after detailed routing
source [file join [file dirname [info script]] keepouts.tcl]
spare_keepouts_create
