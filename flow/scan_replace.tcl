set block [ord::get_db_block]

# scan flip-flops
# Swapped here, after the floorplan step has written its SDC and before the power grid, on which
# scan_replace fails on IHP. The swap leaves exceptions that name the old instances dangling, so
# later steps read the SDC that was written before it, which binds again by name.
scan_replace
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} continue
  [$inst findITerm SCE] connect $scan_en
  incr swapped
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    utl::error FLW 903 "[$inst getName] kept its plain flip-flop."
  }
}
utl::info FLW 904 "$swapped flip-flops swapped for scan flip-flops, enables on scan_en."
