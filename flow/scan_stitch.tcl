set block [ord::get_db_block]

# clock root of a flip-flop, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flip-flops in bands of 30 um, north to south or south to north, alternating east and
# west within the bands, so that each hop is short.
proc serpentine {insts direction} {
  set band [ord::microns_to_dbu 30]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$direction eq "south" ? -($y / $band) : $y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# clock gate in front of a flip-flop, or "" for a free-running one
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# A chain goes down the west half of its flip-flops and back up the east half, so that both of
# its ends are near the north edge.
proc serpentine_order {insts} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $by_x] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] south] \
    [serpentine [lrange $sorted $half end] north]]
}

# Each shift hop from one clock branch to another carries the skew between them and needs hold
# delay, so the flip-flops behind one clock gate follow each other. Groups take the chain's
# serpentine order of their first flip-flop.
proc chain_order {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set rank {}
  set position 0
  foreach inst [serpentine_order $insts] {
    dict set rank $inst $position
    incr position
  }
  set keyed {}
  dict for {gate members} $groups {
    set ordered [serpentine_order $members]
    lappend keyed [list [dict get $rank [lindex $ordered 0]] $ordered]
  }
  set chain {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend chain {*}[lindex $item 1]
  }
  return $chain
}

# scan flip-flops by domain
set domains [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 931 "[$inst getName] is clocked from '$root', which is no block clock."
  }
  dict lappend domains $root $inst
}

# Every synchronizer's first stage is followed directly by its second stage, so that its output
# feeds that flip-flop alone and no chain ends on it. The pairs are found over the whole domain
# before the chains are split, since a pair can straddle the line between two chains.
proc second_stages {insts} {
  set pairs {}
  foreach inst $insts {
    if {![string match *stage1\$* [$inst getName]]} continue
    set partner ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
        set partner [$iterm getInst]
      }
    }
    if {$partner eq ""} {
      utl::error FLW 932 "[$inst getName] feeds no second stage."
    }
    dict set pairs $inst $partner
  }
  return $pairs
}

proc keep_synchronizers {chain pairs} {
  set ordered {}
  foreach inst $chain {
    lappend ordered $inst
    if {[dict exists $pairs $inst]} {
      lappend ordered [dict get $pairs $inst]
    }
  }
  return $ordered
}

proc without {insts removed} {
  set skip [dict create]
  foreach inst $removed {
    dict set skip $inst 1
  }
  set kept {}
  foreach inst $insts {
    if {![dict exists $skip $inst]} {
      lappend kept $inst
    }
  }
  return $kept
}

# Chains 0 to 6 split the core_clk flip-flops into columns of equal count from west to east,
# and chain 7 holds the reg_clk flip-flops.
set core_pairs [second_stages [dict get $domains core_clk]]
set reg_pairs [second_stages [dict get $domains reg_clk]]
set core [without [dict get $domains core_clk] [dict values $core_pairs]]
set by_x {}
foreach inst $core {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set core_sorted {}
foreach item [lsort -integer -index 0 $by_x] {
  lappend core_sorted [lindex $item 1]
}
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * [llength $core_sorted] / 7}]
  set last [expr {($chain + 1) * [llength $core_sorted] / 7 - 1}]
  lappend chains [keep_synchronizers [chain_order [lrange $core_sorted $first $last]] $core_pairs]
}
set reg [without [dict get $domains reg_clk] [dict values $reg_pairs]]
lappend chains [keep_synchronizers [chain_order $reg] $reg_pairs]

# net seen by the chain at a port, past the port buffer if there is one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# stitch
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # The RTL ties the chain output low. The tie cell gives way to the last flip-flop through a
  # buffer beside the pin, since buffer_ports passed over the tied output.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
    utl::error FLW 933 "scan_out\[$index\] is not driven by a tie cell of its own."
  }
  odb::dbInst_destroy $driver
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$pin xMin] [expr {[$core yMax] - [ord::microns_to_dbu 10]}]
  $buffer setPlacementStatus PLACED

  utl::info FLW 935 "Chain $index: [llength $chain] flip-flops."
  incr index
}

global_connect
