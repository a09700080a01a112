read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# The chosen flip-flop keeps its own state while idle, so without its reset it stays unknown.
set pattern $::env(FAULT_INSTANCE)
set targets [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
if {[llength $targets] != 1} {
  utl::error FLW 961 "$pattern matches [llength $targets] instances, not one."
}
set flop [$block findInst [lindex $targets 0]]
set reset [$flop findITerm RESET_B]
if {$reset eq "NULL"} {
  utl::error FLW 962 "[$flop getName] has no RESET_B pin."
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] fault_reset_tie]
set net [odb::dbNet_create $block fault_reset_high]
$reset disconnect
$reset connect $net
[$tie findITerm L_HI] connect $net
$tie setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$tie setPlacementStatus PLACED

utl::info FLW 963 "RESET_B of [$flop getName] tied high."
write_db $::env(FAULT_OUTPUT)
