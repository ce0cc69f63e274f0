source $::env(HRT_BLOCK_DIR)/setup.tcl

# CLOCK OF A FLOP
# The clock port that reaches a pin through clock gates and buffers, or "" if none does.
proc top_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[$driver getInst] getMaster]
      foreach pin {CLK A} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL" && [regexp {^(ICG|BUF|INV|HB)} [$master getName]]} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# CHAIN ORDER
# The strip is long and low, so a chain runs through columns of flops from west to
# east, north in one column and south in the next.
proc top_chain_columns {flops} {
  set column_width [ord::microns_to_dbu $::top_scan_column_width]
  set columns {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $inst]
  }
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 0 [dict get $columns $column]] {
      lappend order [lindex $item 1]
    }
  }
  return $order
}

# The flops of one clock net (one gate's, or the ungated tree's) follow each other,
# and the nets' groups go from west to east by their mean x. Branches of the tree
# can differ by more at the fast corner than hold repair pads: on top-R18's tree 792
# of the 941 hold misses at FF were scan inputs, the worst -91.7 ps from an event
# queue register on the ungated tree to an entry behind its gate.
proc top_chain_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set placed {}
  dict for {net members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend placed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach item [lsort -real -index 0 $placed] {
    lappend order {*}[top_chain_columns [lindex $item 1]]
  }
  return $order
}

# A chain that ends in the switched domain leaves it through its clamp, like the
# banks' chains: the chain's last output replaces the clamp cell's tied input.
proc top_chain_end {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match u_clamp/* [$inst getName]]} continue
    set data [$inst findITerm A]
    set old [$data getNet]
    $data disconnect
    $data connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      foreach other [$old getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy [$other getInst]
        }
      }
      if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
    return
  }
  scan_drive_output $port $net
}

# STITCHING
set chains {}
foreach inst [scan_flops] {
  set rail [expr {[top_group_name $inst] eq "PD_SW" ? "VDD_SW" : "VDD"}]
  set clock [top_clock_root [$inst findITerm CLK]]
  dict lappend chains "$rail $clock" $inst
}
foreach {bit key} $::top_scan_chains {
  if {![dict exists $chains $key]} {
    utl::error FLW 950 "No scan flop on $key for chain $bit."
  }
  set members [top_chain_order [dict get $chains $key]]
  set last [scan_stitch_chain [bterm_net "scan_in\[$bit\]"] $members]
  top_chain_end "scan_out\[$bit\]" $last
  utl::info FLW 951 "Scan chain $bit ($key) holds [llength $members] flops."
  set chains [dict remove $chains $key]
}
dict for {key members} $chains {
  utl::error FLW 952 "[llength $members] scan flops on $key belong to no chain."
}

# OUTPUT GATES
# Chains end on flops without a reset, so their outputs would be unknown after a
# functional reset. Each output is ANDed with scan_mode and so is low outside test:
# at its pin on VDD, or, where a clamp drives the pin, ahead of the clamp inside the
# switched domain, so that the clamp still takes the switched net itself.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [bterm_net scan_mode]
set switched_group [$block findGroup PD_SW]
for {set bit 0} {$bit < 11} {incr bit} {
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set clamp ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match u_clamp/* [[$iterm getInst] getName]]} {
      set clamp [$iterm getInst]
    }
  }
  if {$clamp eq ""} {
    set load_pin ""
    set port_net [$bterm getNet]
    set chain_net [odb::dbNet_create $block scan_chain_end_$bit]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $chain_net
    }
    set gate [odb::dbInst_create $block $and_master u_scan_out_gate_$bit]
  } else {
    set load_pin [$clamp findITerm A]
    set chain_net [$load_pin getNet]
    set gate [odb::dbInst_create $block $and_master u_seg_hi/scan_out_gate_$bit]
    $switched_group addInst $gate
  }
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_mode_net
  if {$load_pin eq ""} {
    [$gate findITerm Y] connect $port_net
  } else {
    set gated_net [odb::dbNet_create $block scan_out_gated_$bit]
    [$gate findITerm Y] connect $gated_net
    $load_pin disconnect
    $load_pin connect $gated_net
  }
}
