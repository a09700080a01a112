set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# netlists and abstract
if {$step eq "layout"} {
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]

  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend fill [$master getName]
    }
  }
  set fill [lsort -unique $fill]
  write_verilog -remove_cells $fill $out/jinsha_bch.v
  write_verilog -include_pwr_gnd -remove_cells $fill $out/jinsha_bch_pg.v

  # The abstract obstructs every layer of the notch and leaves gaps between the wires over the
  # block. Its obstructions are replaced: every layer up to TopMetal1 is obstructed over the L,
  # since the chip may route only on TopMetal2 there, and the L is given on the OVERLAP layer so
  # that the flash sequencer can be placed in the notch.
  write_abstract_lef $out/abstract.lef
  set file [open $out/abstract.lef]
  set abstract [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $abstract section]} {
    utl::error FLW 861 "The abstract has no obstruction section."
  }
  set layers {}
  foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $abstract {*}$section]] {
    if {$layer ne "TopMetal2" && $layer ni $layers} {
      lappend layers $layer
    }
  }

  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size] - 1} {incr i} {
    set point [$points get $i]
    lappend outline [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
  }
  set obstructions "\n  OBS\n"
  foreach layer [concat OVERLAP $layers] {
    append obstructions "    LAYER $layer ;\n      POLYGON $outline ;\n"
  }
  append obstructions "  END\n"
  set file [open $out/jinsha_bch.lef w]
  puts -nonewline $file [string replace $abstract {*}$section $obstructions]
  close $file
  file delete $out/abstract.lef
  utl::info FLW 862 "Abstract obstructs [join $layers {, }] over the L."

  read_lef -library $out/jinsha_bch.lef
  exit
}

# corners, each with its own Liberty
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# The tree builder escapes the slashes in the names behind clock gates, and sign-off writes them
# plain, so the escapes are taken out for its SPEF to read onto every net.
foreach type {Inst Net} {
  foreach object [$block get${type}s] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

# sign-off parasitics
# The SPEF divides hierarchy with a bar, so a name with slashes is read whole.
sta::set_path_divider |
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
}
sta::set_path_divider /

# constraints of each mode, as the timer holds them
# at_mean_arrival picks, with every corner loaded, the reference register that is nearest the
# mean clock arrival at all of them.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/written_$mode.sdc
  set file [open $out/written_$mode.sdc]
  set written [read $file]
  close $file
  set file [open $out/jinsha_bch_$mode.sdc w]
  puts $file "# jinsha_bch, $mode mode: $::env(HANDOFF_SDC) as write_sdc gives it on the routed database"
  puts -nonewline $file $written
  close $file
  file delete $out/written_$mode.sdc
  exit
}

# every loaded net annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers.} $report -> partial]} {
  utl::error FLW 863 "Cannot read the annotation report:\n$report"
}
set listed 0
set loaded {}
foreach line [split $report \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    utl::error FLW 864 "Unannotated driver $name is not in the database."
  }
  set net [$term getNet]
  if {$net eq "NULL"} continue
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loaded $name
      break
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loaded [$port getName]
    }
  }
}
if {$listed != $unannotated + $partial} {
  utl::error FLW 865 "The annotation report lists $listed drivers, and counts [expr {$unannotated + $partial}]."
}
if {[llength $loaded]} {
  utl::error FLW 866 "[llength $loaded] loaded nets without parasitics, from [lrange [lsort -unique $loaded] 0 9]."
}
utl::info FLW 867 "$corners: every loaded net annotated, $unannotated drivers without loads unannotated."

# timing model
# write_timing_model counts an input's driving cell into every arc, so set_driving_cell is
# skipped while the hand-off SDC is read, and the drive is left to the top level.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $out/jinsha_bch_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set role $::env(HANDOFF_ROLE)
write_timing_model -library_name jinsha_bch_$corners -cell_name jinsha_bch $out/model_$role.lib

# The supply ports come out as plain inputs, so they are rewritten as supply pins of the
# library's voltage.
set file [open $out/model_$role.lib]
set model [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> volts]} {
  utl::error FLW 868 "The model gives no nominal voltage."
}
set supplies {VDD {VDD primary_power} VSS {VSS primary_ground}}
dict for {port supply} $supplies {
  lassign $supply voltage type
  set pin "pin\\(\"$port\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
  if {![regsub $pin $model "pg_pin(\"$port\") {\n      voltage_name : $voltage;\n      pg_type : $type;\n    }" model]} {
    utl::error FLW 869 "The model has no plain pin $port to make a supply pin."
  }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $model "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" model
set file [open $out/jinsha_bch_$role.lib w]
puts -nonewline $file $model
close $file
file delete $out/model_$role.lib
