# Clock tree

source flow/common.tcl
open_stage 3_2_detail_place

# Estimate clock wires on M6, where the tree above the leaves is routed
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Instance centre in microns
proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pin centre in microns
proc pin_centre {iterm} {
  global dbu
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [inst_centre [$iterm getInst]]
}

# Move a point out of any macro and its halo, to the nearest side
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
      [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
  }
}

proc free_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Add a clock buffer at a point, driving a new net, fed from a net
proc add_buffer {name master_name x y input_net} {
  global block db dbu
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Split a list of {item x y ?load?} into groups of at most limit items, with
# at most max_load of load, whose box has a half perimeter of at most span
# um, cutting the longer side of the group's box at its median each time.
# The gate and leaf spans (20 um) are narrower than any macro, so their
# groups never reach across one, but a branch group (40 um) can.
proc bisect {items limit {span 1e9} {max_load 1e9}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load 0.0
  foreach item $items {
    set load [expr {$load + ([llength $item] > 3 ? [lindex $item 3] : 0.0)}]
  }
  if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $span && $load <= $max_load)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span $max_load] \
    [bisect [lrange $sorted $half end] $limit $span $max_load]]
}

# Input capacitance of a leaf driver's clock pin, in fF, the larger of the
# two corners
proc clock_pin_load {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  set load 0.0
  foreach lib_pin [get_lib_pins */$name] {
    set load [expr {max($load, [get_property $lib_pin capacitance])}]
  }
  if {$load == 0.0} {
    error "cts: no input capacitance for $name"
  }
  return $load
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Pick a clock gate's size from the registers that it drives
proc gate_master {count} {
  foreach {limit size} {4 ICGx3 8 ICGx5 16 ICGx8DC} {
    if {$count <= $limit} {
      return ${size}_ASAP7_75t_SL
    }
  }
  error "cts: no clock gate for $count registers"
}

# Remove the buffers that placement put on a clock port's net
proc strip_port_buffers {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
          move_pin $load $net
        }
      }
      puts "cts: removed [$inst getName] from $port"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set found 1
      break
    }
  }
}

# Loads and spans of each level (doc/physical.rst, clock tree budget)
set gate_limit 16
set gate_span 20.0
set leaf_limit 16
set leaf_span 20.0
set branch_limit 10
set branch_span 40.0
set branch_load 30.0
set tap_limit 6
set arm_taps 4
set trunk_step 80.0
set arm_step 80.0

# Build one clock's tree: leaf drivers at its registers, branch buffers over
# them, an H-tree of the given depth over the leaf area, and a trunk from the
# pin to the H-tree's root. Every register is reached through the same number
# of stages, with its clock gate standing in for the free registers' leaf buffer.
proc build_tree {port levels} {
  global block db dbu gate_limit gate_span leaf_limit leaf_span trunk_step
  strip_port_buffers $port
  set root_net [[$block findBTerm $port] getNet]

  # Give every clock gate at most gate_limit registers within gate_span,
  # copying it for each further group of nearby registers
  set leaf_drivers {}
  set free_sinks {}
  set sram_sinks {}
  set copies 0
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend sram_sinks $iterm
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lassign [pin_centre $iterm] x y
      lappend free_sinks [list $iterm $x $y]
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach load [$gclk getITerms] {
      if {![$load isOutputSignal]} {
        lassign [pin_centre $load] x y
        lappend sinks [list $load $x $y]
      }
    }
    set groups [bisect $sinks $gate_limit $gate_span]
    $inst swapMaster [$db findMaster [gate_master [llength [lindex $groups 0]]]]
    lassign [centroid [lindex $groups 0]] x y
    lassign [free_point $x $y] x y
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    lappend leaf_drivers [list [$inst findITerm CLK] $x $y]
    set part 0
    foreach group [lrange $groups 1 end] {
      incr part
      set copy [odb::dbInst_create $block [$db findMaster [gate_master [llength $group]]] "[$inst getName]_copy$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_copy$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        move_pin [lindex $sink 0] $net
      }
      lassign [centroid $group] x y
      lassign [free_point $x $y] x y
      $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $copy setPlacementStatus PLACED
      lappend leaf_drivers [list [$copy findITerm CLK] $x $y]
      incr copies
    }
  }

  # Drive the free registers and SRAMs through leaf buffers of the same depth
  set index 0
  foreach group [bisect $free_sinks $leaf_limit $leaf_span] {
    lassign [centroid $group] x y
    set net [add_buffer "${port}_leaf_$index" BUFx6f_ASAP7_75t_SL $x $y $root_net]
    foreach sink $group {
      move_pin [lindex $sink 0] $net
    }
    set inst [$block findInst "${port}_leaf_$index"]
    lappend leaf_drivers [list [$inst findITerm A] {*}[inst_centre $inst]]
    incr index
  }

  # Give each SRAM a leaf buffer of its own beside its clock pin, since the
  # pins lie on the macro's edge, away from the registers. The clock pin
  # takes 25 fF, so the buffer is a BUFx12f.
  foreach iterm $sram_sinks {
    lassign [pin_centre $iterm] x y
    set net [add_buffer "${port}_leaf_$index" BUFx12f_ASAP7_75t_SL $x $y $root_net]
    move_pin $iterm $net
    set inst [$block findInst "${port}_leaf_$index"]
    lappend leaf_drivers [list [$inst findITerm A] {*}[inst_centre $inst]]
    incr index
  }
  puts "cts: $port has [llength $leaf_drivers] leaf drivers: $copies clock gate copies, $index leaf buffers ([llength $sram_sinks] at SRAMs)"

  # Run the trunk from the pin to the centre of the leaf drivers' box. The
  # last segment carries the four root arm buffers, so it is 0.8 of the others.
  set xs [lmap item $leaf_drivers {lindex $item 1}]
  set ys [lmap item $leaf_drivers {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set hx [expr {($x0 + $x1) / 2.0}]
  set hy [expr {($y0 + $y1) / 2.0}]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {[$pin_box xMin] / double($dbu)}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set span [expr {abs($hx - $pin_x) + abs($hy - $pin_y)}]
  # Space the trunk buffers evenly with the last segment at eight tenths of
  # the others. A segment is span / (stages - 0.2) long, so it can pass
  # trunk_step by up to 7% with three stages (77 um at this outline).
  set stages [expr {max(1, int(ceil($span / $trunk_step)))}]
  set unit [expr {1.0 / ($stages - 0.2)}]
  set driven $root_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {min(1.0, $stage * $unit)}]
    set x [expr {$pin_x + 6.0 + ($hx - $pin_x - 6.0) * $fraction}]
    set y [expr {$pin_y + 3.0 + ($hy - $pin_y - 3.0) * $fraction}]
    set driven [add_buffer "${port}_trunk_$stage" BUFx12f_ASAP7_75t_SL $x $y $driven]
    puts [format "cts: $port trunk buffer %d at (%.1f, %.1f) um" $stage $x $y]
  }

  # Grow the H-tree from the trunk's end over the leaf drivers' box
  set counts [dict create arms 0 taps 0 branches 0]
  build_htree $port [list $hx $hy [expr {$x1 - $x0}] [expr {$y1 - $y0}]] $leaf_drivers 0 $levels $driven counts
  puts "cts: $port H-tree of $levels levels, [dict get $counts arms] arm buffers,\
    [dict get $counts taps] taps, [dict get $counts branches] branch buffers"
}

# One arm of the H-tree: a buffer at the node's centre driving toward a
# child's centre, repeated where it is longer than arm_step. The last
# segment carries the child's arm buffers, so it is half the others.
# Returns the net that reaches the child.
proc add_arm {port level x y child input_net counts_var} {
  upvar $counts_var counts
  global arm_step
  set arm [add_buffer "${port}_h${level}_[dict get $counts arms]" BUFx12f_ASAP7_75t_SL $x $y $input_net]
  dict incr counts arms
  lassign $child child_x child_y
  set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
  set repeats [expr {int(ceil($length / $arm_step)) - 1}]
  for {set repeat 1} {$repeat <= $repeats} {incr repeat} {
    set fraction [expr {double($repeat) / ($repeats + 0.5)}]
    set arm [add_buffer "${port}_h[expr {$level + 1}]_[dict get $counts arms]" BUFx12f_ASAP7_75t_SL \
      [expr {$x + ($child_x - $x) * $fraction}] [expr {$y + ($child_y - $y) * $fraction}] $arm]
    dict incr counts arms
  }
  return $arm
}

# One H-tree node over a region and its leaf drivers. Each quarter that holds
# leaf drivers gets its own arm, so no net carries more than one arm. Below
# the last level a quarter's leaf drivers are grouped under branch buffers,
# shared evenly by taps at the quarter's centre, and a dense quarter gets one
# arm for every arm_taps taps.
proc build_htree {port node drivers level levels input_net counts_var} {
  upvar $counts_var counts
  global branch_limit branch_span branch_load tap_limit arm_taps
  lassign $node x y width height
  foreach dx {-1 1} {
    foreach dy {-1 1} {
      set quarter {}
      foreach driver $drivers {
        lassign $driver iterm driver_x driver_y
        if {($driver_x < $x ? -1 : 1) == $dx && ($driver_y < $y ? -1 : 1) == $dy} {
          lappend quarter $driver
        }
      }
      if {![llength $quarter]} {
        continue
      }
      set child [list [expr {$x + $dx * $width / 4.0}] [expr {$y + $dy * $height / 4.0}] \
        [expr {$width / 2.0}] [expr {$height / 2.0}]]
      if {$level + 2 < $levels} {
        set arm [add_arm $port $level $x $y $child $input_net counts]
        build_htree $port $child $quarter [expr {$level + 2}] $levels $arm counts
        continue
      }

      # Branch buffers over the quarter's leaf drivers, under its taps. The
      # DC clock gates take 5.9 fF at CLK, so the load is bounded too.
      set loaded [lmap driver $quarter {list {*}[lrange $driver 0 2] [clock_pin_load [lindex $driver 0]]}]
      set branches {}
      foreach group [bisect $loaded $branch_limit $branch_span $branch_load] {
        lassign [centroid $group] bx by
        lappend branches [list $group $bx $by]
      }
      set parts [expr {int(ceil([llength $branches] / double($tap_limit)))}]
      set share [expr {int(ceil([llength $branches] / double($parts)))}]
      set tap_groups [bisect $branches $share]
      set arm_count [expr {int(ceil([llength $tap_groups] / double($arm_taps)))}]
      set arms {}
      for {set index 0} {$index < $arm_count} {incr index} {
        lappend arms [add_arm $port $level $x $y $child $input_net counts]
      }
      set index 0
      foreach tap_branches $tap_groups {
        set tap [add_buffer "${port}_tap_[dict get $counts taps]" BUFx16f_ASAP7_75t_SL \
          [lindex $child 0] [lindex $child 1] [lindex $arms [expr {$index % $arm_count}]]]
        dict incr counts taps
        incr index
        foreach branch $tap_branches {
          lassign $branch group bx by
          set net [add_buffer "${port}_branch_[dict get $counts branches]" BUFx24_ASAP7_75t_SL $bx $by $tap]
          dict incr counts branches
          foreach driver $group {
            move_pin [lindex $driver 0] $net
          }
        }
      }
    }
  }
}

# Build both trees: six levels (64 tap regions) for the core clock, two for the APB clock
build_tree clk 6
build_tree apb_clk 2
global_connect

# Route the trunk, the H-tree arms and the taps at 0.16 um on M6 and M7,
# spaced 0.08 um from their neighbours. The LEF allows only 0.032, 0.16,
# 0.288 um and wider on these layers, and the deck bars even multiples of
# the minimum width; wide wires need 0.072 um of spacing. Note that the
# extraction rules give these layers 11.9 ohm/um at any width, so the
# extracted delay gains nothing from the width.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.08 M7 0.08}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^(clk|apb_clk)_(trunk|h\d+|tap)_\d+_out$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets nets above the leaves on the clock_trunk rule"

# Legalize the tree's cells
detailed_placement
check_placement -verbose

# Time the built tree with the constraints sourced again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Mean slow-corner latency of each leaf driver's registers, in ps, by clock
proc leaf_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set clock_pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
      set driver [[[$inst findITerm $clock_pin] getNet] getFirstOutput]
      dict lappend found $clock [$driver getInst] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return [dict map {clock drivers} $found {
    set latest {}
    foreach {driver time} $drivers {
      if {![dict exists $latest $driver] || $time > [dict get $latest $driver]} {
        dict set latest $driver $time
      }
    }
    set latest
  }]
}

# Report the spread of the leaves' latencies at SS on placement wires
estimate_parasitics -placement
dict for {clock latencies} [leaf_latencies] {
  set sorted [lsort -real [dict values $latencies]]
  puts [format "cts: %s leaf latency %.0f to %.0f ps over %d leaf drivers" \
    $clock [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
}

# Stitch each chain again leaf by leaf: its flops keep their chain, and the
# flops of one leaf driver follow each other, in the order in which the
# chain first reaches that leaf. Neighbors on different leaves miss hold at
# SI by the skew between the leaves, so this leaves far fewer misses to pad.
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Trace a scan input back through buffers to the flop or port that drives it
set scan_buffers [dict create]
proc scan_source {net} {
  global scan_buffers
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "cts: scan net [$net getName] is driven by $master"
    }
    dict set scan_buffers [$inst getName] 1
    set net [[$inst findITerm A] getNet]
  }
}

# Chain order from scan_in: each flop's successor is the flop whose SI it drives
set successors [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set successors [scan_source [[$inst findITerm SI] getNet]] $inst
  }
}

proc chain_flops {index} {
  global block successors
  set node [$block findBTerm "scan_in\[$index\]"]
  set flops {}
  while {[dict exists $successors $node]} {
    set node [dict get $successors $node]
    lappend flops $node
  }
  return $flops
}

# The pin that the chain's last flop drives: scan_out, or its port buffer's input
proc chain_end {index} {
  global block
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $scan_out
}

set chained 0
for {set index 0} {$index < 16} {incr index} {
  set flops [chain_flops $index]
  set end [chain_end $index]
  if {[scan_source [$end getNet]] ne [lindex $flops end]} {
    error "cts: scan chain $index does not reach scan_out\[$index\]"
  }
  incr chained [llength $flops]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[leaf_net $flop] getName] $flop
  }
  set order [concat {*}[dict values $groups]]

  # End no chain on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    if {![string match *sync*stage1* [[lindex $order $position] getName]]} {
      break
    }
  }
  if {$position != $last} {
    set keep [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $keep]]
  }

  # Connect each SI straight to the QN before it
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[scan_source [$si getNet]] ne [scan_source $previous]} {
      $si disconnect
      $si connect $previous
    }
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_QN"]
      $qn connect $previous
    }
  }
  if {[scan_source [$end getNet]] ne [lindex $order end]} {
    $end disconnect
    $end connect $previous
  }

  # Count leaf changes along the chain before and after
  set before 0
  set after 0
  foreach list [list $flops $order] var {before after} {
    for {set position 1} {$position < [llength $list]} {incr position} {
      if {[leaf_net [lindex $list $position]] ne [leaf_net [lindex $list [expr {$position - 1}]]]} {
        incr $var
      }
    }
  }
  puts "cts: scan chain $index, [llength $order] flops, leaf changes $before before and $after after"
}
set scan_flops [llength [dict keys $successors]]
if {$chained != $scan_flops} {
  error "cts: chains hold $chained of $scan_flops scan flops"
}

# Remove the buffers of the old chains that are left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $scan_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "cts: removed $removed buffers of the old chains"

# Drop the scan-only nets that lost their loads
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getMTerm] getName] eq "QN"} {
    odb::dbNet_destroy $net
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_core_usage
save_stage 4_1_cts
