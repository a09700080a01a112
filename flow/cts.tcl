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

# The spare groups' clock gates are taken off too and hung on a leaf net in post_cts.tcl. As sinks
# of the tree they came out as 47 small gated branches, which the builder matched to the register
# tree with some 700 delay buffers.
set ::spare_gate_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_clock_gate [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  dict set ::spare_gate_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 802 "[dict size $::spare_gate_clocks] spare clock gates taken off the clock nets for the tree."

# tree arguments
# A leaf drives its 8 sinks and their short wires, about 30 fF, which sg13g2_buf_4 drives well
# inside the clock-pin slew limit at a quarter of the input capacitance and internal power of
# sg13g2_buf_16. The trunk keeps sg13g2_buf_16 for its long wires. Dummy loads are left out,
# because on this placement they bought no skew and saved no hold buffers (record Clock tree).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -buf_list $::env(TREE_BUFFERS) \
  -root_buf $::env(TREE_ROOT_BUFFER) -sink_clustering_buffer $::env(TREE_LEAF_BUFFER) -dont_use_dummy_load]
