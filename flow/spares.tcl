set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block

# group mix
# Each group holds the gates that a small patch is built from: inverters, NAND and NOR for
# decoding, XOR and XNOR for compares, AOI, OAI and a mux for selects, strong buffers for long or
# heavy nets, and scan flip-flops with reset behind a clock gate of their own. The tie cells keep
# every input at a constant and are spares as well.
# A grid group away from the register port mostly carries signals across the block, so it holds
# four strong buffers and one gate of each kind: with two, revision A1's patch used every strong
# buffer of the groups around the unit that sends sectors to the host and left some ten nets of
# size-1 drivers over the slew limit for want of one within reach (record Revision A1). The groups beside the register port hold three
# times the gates of the first mix and twelve strong buffers, since a change of the register map (a
# field, its copy to the core, its read-back select and flags) lands there whole and loads the
# port's own small gates: revision A1's patch took 73 logic cells, most of them from groups 250 um
# and more away when a group held one gate of a kind, and with six strong buffers a group its
# buffers for the port's input pins, for the small base gates that it loads and for its long nets
# used up every strong buffer within 150 um of the register port, and a size-1 decoder of the
# port that it loads five times came out at 1.02 ns of slew (record Revision A1).
set ::grid_mix {
  sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_nand3_1 1 sg13g2_xor2_1 1
  sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_buf_8 4
}
set ::port_mix {
  sg13g2_inv_1 6 sg13g2_nand2_1 6 sg13g2_nor2_1 6 sg13g2_nand3_1 3 sg13g2_xor2_1 3
  sg13g2_xnor2_1 3 sg13g2_a21oi_1 3 sg13g2_o21ai_1 3 sg13g2_mux2_1 3 sg13g2_buf_8 12
}
set core_flops 2
set reg_flops 8
set reg_groups 2
# The register port holds the core side of every register too (the copies of CTRL, the flags and
# the counters), so a change to the register map needs core_clk flip-flops there as well as reg_clk
# ones. Two core_clk groups of eight flip-flops sit beside the two reg_clk groups; without them a
# five-bit field and its core copy took flip-flops from six grid groups up to 500 um apart.
set port_flops 8
set port_groups 2
set core_groups 45
set ::tie_fanout 8
set halo [ord::microns_to_dbu 20]

# grid over the standard-cell rows
# A grid point takes a group if a row covers it and no macro lies within the halo. The pitch
# shrinks until the grid holds enough groups.
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc on_rows {x y rows macros halo} {
  set reach [ord::microns_to_dbu 25]
  set covered 0
  foreach box $rows {
    if {$x - $reach >= [$box xMin] && $x + $reach <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    return 0
  }
  foreach box $macros {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set points {}
for {set pitch 400} {$pitch >= 100} {incr pitch -5} {
  set step [ord::microns_to_dbu $pitch]
  set points {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[on_rows $x $y $rows $macros $halo]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $core_groups} break
}
set ::spare_pitch $pitch
utl::info FLW 941 "Spare grid: pitch $pitch um, [llength $points] groups."

# nets the groups attach to
set ::scan_enable ""
set ::gate_enable ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$::scan_enable eq "" && [string match sg13g2_sdfrbpq* $master]} {
    set ::scan_enable [[$inst findITerm SCE] getNet]
  }
  if {$::gate_enable eq "" && [string match sg13g2_slgcp* $master]} {
    set ::gate_enable [[$inst findITerm SCE] getNet]
  }
}
if {$::scan_enable in {"" NULL} || $::gate_enable in {"" NULL}} {
  utl::error FLW 942 "No scan enable found on the flip-flops and clock gates."
}

# One tie cell serves at most the Liberty fanout limit, and all the tied inputs of one gate come
# from one tie cell: where a gate's inputs lay on two tie nets, a patch that routes those tie
# nets again left spacing violations between them at the gate's own pins (record Revision A1).
# The tie nets stay free of dont_touch, which the router would leave unrouted.
proc tie_source {group kind {pins 1}} {
  set key $group,$kind
  if {[info exists ::tie_net($key)] && $::tie_load($key) + $pins <= $::tie_fanout} {
    incr ::tie_load($key) $pins
    return $::tie_net($key)
  }
  if {![info exists ::tie_count($key)]} {
    set ::tie_count($key) 0
  }
  set master [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set pin [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]
  # The net takes a name apart from its cell's, since a parasitics reader takes a name that is
  # both for the cell and then misses the net's internal nodes.
  set tie [odb::dbInst_create $::block [$::db findMaster $master] ${group}_tie${kind}_$::tie_count($key)]
  set net [odb::dbNet_create $::block ${group}_${kind}_$::tie_count($key)]
  [$tie findITerm $pin] connect $net
  lappend ::spare_cells $tie
  incr ::tie_count($key)
  set ::tie_net($key) $net
  set ::tie_load($key) $pins
  return $net
}

proc spare_cell {group master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${group}_$name]
  lappend ::spare_cells $inst
  return $inst
}

proc make_group {group clock flops x y mix} {
  foreach {master count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      set inst [spare_cell $group $master [string map {sg13g2_ ""} $master]_$i]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
          lappend inputs $pin
        }
      }
      set tie [tie_source $group lo [llength $inputs]]
      foreach pin $inputs {
        $pin connect $tie
      }
    }
  }

  # flip-flops behind a gate that only scan_en opens
  # The gate's enable is the first flip-flop's output, not a tie. That flip-flop loads its tied 0
  # at the first edge and closes the gate for good in functional mode, and static timing still
  # sees a clock on the spares, whose scan hops and chain ends a tied enable would leave
  # unconstrained.
  set gate [spare_cell $group sg13g2_slgcp_1 clock_gate]
  [$gate findITerm CLK] connect [[$::block findBTerm $clock] getNet]
  [$gate findITerm SCE] connect $::gate_enable
  set gated [odb::dbNet_create $::block ${group}_clock]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  for {set i 0} {$i < $flops} {incr i} {
    set flop [spare_cell $group sg13g2_sdfrbpq_1 flop_$i]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm D] connect [tie_source $group lo]
    [$flop findITerm RESET_B] connect [tie_source $group hi]
    [$flop findITerm SCE] connect $::scan_enable
    set out [odb::dbNet_create $::block ${group}_flop_${i}_q]
    [$flop findITerm Q] connect $out
    if {$i == 0} {
      [$gate findITerm GATE] connect $out
    }
  }

  # cells side by side along the row at the grid point
  set place {}
  foreach inst $::spare_cells {
    if {[string match ${group}_* [$inst getName]]} {
      lappend place $inst
    }
  }
  set cursor [expr {$x - 20000}]
  set row_y $y
  foreach inst $place {
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    if {$cursor > $x + 20000} {
      set cursor [expr {$x - 20000}]
      incr row_y [[$inst getMaster] getHeight]
    }
  }
}

set ::spare_cells {}
set index 0
foreach point $points {
  lassign $point x y
  make_group spare_[format %02d $index] core_clk $core_flops $x $y $::grid_mix
  incr index
}

# register-port groups beside the reg_clk flip-flops, reg_clk and core_clk
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_reg_port/* [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr count
}
if {!$count} {
  utl::error FLW 943 "No register-port flip-flops found for the reg_clk spares."
}
set reg_x [expr {$sum_x / $count}]
set reg_y [expr {$sum_y / $count}]
for {set i 0} {$i < $reg_groups} {incr i} {
  set offset [ord::microns_to_dbu [expr {$i == 0 ? -30 : 30}]]
  make_group spare_reg_$i reg_clk $reg_flops [expr {$reg_x + $offset}] $reg_y $::port_mix
}
for {set i 0} {$i < $port_groups} {incr i} {
  set offset [ord::microns_to_dbu [expr {$i == 0 ? -30 : 30}]]
  make_group spare_port_$i core_clk $port_flops [expr {$reg_x + $offset}] [expr {$reg_y - [ord::microns_to_dbu 30]}] $::port_mix
}

global_connect

# The flip-flops and their gates stay free, since the tree builder stops on a dont_touch sink.
set by_master {}
foreach inst $::spare_cells {
  set master [[$inst getMaster] getName]
  dict incr by_master $master
  if {![string match sg13g2_sdfrbpq* $master] && ![string match sg13g2_slgcp* $master]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 944 "[llength $::spare_cells] spare cells in [expr {$index + $reg_groups + $port_groups}] groups: $by_master"
