# Buffers from repair_design come without supply connections, so they join VDD and VSS here.
global_connect

# Spares keep their legal places from here on, so that later legalizations move other cells.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::info FLW 945 "$spares spare cells held in place."
