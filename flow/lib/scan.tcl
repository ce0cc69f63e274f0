proc bterm_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "The design has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan twin of a plain flop master, or "" for a cell that has none.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_$flavour"
}

# OpenROAD's scan_replace fails on ASAP7, so flops are swapped here in odb.
# Every ASAP7 scan flop (SDFH) has only QN, like the DFFHQN that synthesis maps
# to, so a swapped flop keeps its function, and a chain inverts from flop to
# flop, which the shift test must allow for.
# Replace every rising-edge flop by its scan twin, keeping its name and nets,
# with SE on the enable port. SI stays open until the chains are stitched.
# Flops whose names match a pattern in keep_out (synchronizers) stay as they are.
proc scan_swap_flops {enable_port {keep_out {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [bterm_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[matches_any $name $keep_out]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      utl::error FLW 911 "No master $twin for $name."
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $new
    }
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $new
    }
    incr swapped
  }
  utl::info FLW 912 "Swapped $swapped flops for scan flops."
  return $swapped
}

# Sort scan flops into chains by location. The flops are split by x into one
# strip per chain, with equal counts. Each strip is walked north on its west
# half and south on its east half, so that a chain starts and ends by the
# south edge, where its ports are placed.
proc scan_chain_order {flops chains} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $located $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set members {}
    foreach item [concat $north $south] {
      lappend members [lindex $item 2]
    }
    lappend order $members
  }
  return $order
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitch one chain from a net (a scan input or the end of another chain) through
# the members in order, and return the net of its last QN.
proc scan_stitch_chain {net members} {
  set block [ord::get_db_block]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# Stitch every scan flop of the block into chains from in_port[k] to
# out_port[k]. The RTL ties the scan outputs low, so the tie cell that drove
# each output is removed once the output leaves it.
proc scan_stitch_chains {chains in_port out_port} {
  set order [scan_chain_order [scan_flops] $chains]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set last [scan_stitch_chain [bterm_net "$in_port\[$chain\]"] $members]
    scan_drive_output "$out_port\[$chain\]" $last
    utl::info FLW 913 "Scan chain $chain holds [llength $members] flops."
  }
}

proc scan_drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 914 "The design has no port $port."
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}
