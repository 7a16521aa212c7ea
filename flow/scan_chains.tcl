# Scan chains by location

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {ENA SE}} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

# Order flops as a U: east along the lower half of the stripe, west along the upper half
proc order_u {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $lower $upper]
}

# Split flops into stripes by height, each an equal share, and order each stripe
proc split_chains {flops count} {
  set by_y [lsort -real -index 2 $flops]
  set total [llength $by_y]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [order_u [lrange $by_y $first $last]]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *sync*stage1* [[lindex $chain $index 0] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hang the chain between scan_in[index] and scan_out[index]
proc stitch_chain {index chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }

  set previous $in_net
  foreach flop $chain {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # Free scan_out from its tie and drive it from the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach pin [$old_net getITerms] {
      if {![$pin isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach pin [$old_net getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort scan flops by clock domain
  set domains [dict create clk {} apb_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "scan: [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Chains 0 to 14 take the core domain, chain 15 the APB registers
  set chains [split_chains [dict get $domains clk] 15]
  lappend chains [order_u [dict get $domains apb_clk]]

  set index 0
  foreach chain $chains {
    set chain [fix_chain_end $chain]
    stitch_chain $index $chain
    puts "scan: chain $index, [llength $chain] flops"
    incr index
  }
}
