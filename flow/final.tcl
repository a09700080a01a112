# The polygon die gives the notch system-reserved obstructions on every layer, and the stock final
# step stops (ODB-1111) when it deletes all obstructions before writing the DEF for the GDS. They
# are released here, so that the notch's blockage is written exactly like the other obstructions.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
  }
}
