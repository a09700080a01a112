# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the
# registers that feed and read them. Their clock pins are cut here and joined to the register tree
# in post_cts.tcl.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
    if {![llength [[$pin getNet] getBTerms]]} continue
    dict set ::sram_clock_nets [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
utl::info FLW 801 "[dict size $::sram_clock_nets] macros taken off the clock nets for the tree."
