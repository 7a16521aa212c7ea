# Routed-database ECO between the first and second passes, the edits: clock
# nets over the clock transition limit
#
# The specification holds clock nets to 50 ps at both corners. The tree
# builder spaces arm buffers for the H-tree's own spans (flow/cts.tcl), but
# the detailed router may take an arm net far round: in run R13 it laid
# clk_h2_6_out over 137 um of M6 and M7 for loads 68 um away, whose pins
# then reached 78 ps at SS, and the first ECO pass, which judges clock and
# data nets alike, put a BUFx6f in front of one of the three loads only.
#
# This stage finds each clock net with a pin over the limit at SS, TT or FF
# whose loads are all buffers, and puts all of those loads behind one arm
# buffer of the tree's own kind (BUFx12f, SLVT), halfway between the driver
# and the loads' centroid: at the straight midpoint where a cell fits, else
# at the point of the net's global route guides that lies equally far from
# both, since the wire follows them (clk_h2_6_out's straight midpoint lies
# in the full channel between the above-row SRAMs, and its wire runs north
# of them). A repeater that an earlier pass put on the net
# becomes that buffer, so that every load keeps the same depth. The second
# ECO pass then plans its setup and hold repairs on the new clock arrivals.
# flow/trim_apply.tcl applies the edits.

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)

open_stage $eco_from {slow SS typical TT fast FF}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set clock_limit 50.0
set arm_master BUFx12f_ASAP7_75t_SL
set reach [expr {round(5.0 * $dbu)}]

extract_routed $results_dir/${eco_to}_before.spef
lassign [worst_slacks] setup_before hold_before
puts [format "arm: worst setup at SS %.1f ps, worst hold at FF %.1f ps before" $setup_before $hold_before]
index_rows

# A clock net is one that the tree marks as such, or one that a buffer on a
# clock net drives (an earlier pass's repeater)
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        return [expr {$input ne "NULL" && [$input getSigType] eq "CLOCK"}]
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latest arrival of the clock's rising edge at a pin at SS, in ps
proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "arm: no arrival at $pin_name: $value"
  }
  return $value
}

# The clock nets with a pin over the limit, at any corner
set over {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![is_clock_net $net]} {
    continue
  }
  incr clock_nets
  set slews [net_slews [$net getName]]
  set worst [expr {max([dict get $slews slow], [dict get $slews typical], [dict get $slews fast])}]
  if {$worst > $clock_limit} {
    lappend over $net
    puts "arm: clock net [$net getName] at [format_slews $slews]"
  }
}
puts "arm: [llength $over] of $clock_nets clock nets over $clock_limit ps at SS, TT or FF"

set edits {}
set left {}
foreach net $over {
  set net_name [$net getName]
  set driver ""
  set loads {}
  set repeaters {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        incr other
      } elseif {[string match *_eco_repeat_* [$inst getName]]} {
        lappend repeaters $inst
      } else {
        lappend loads $iterm
      }
    }
  }
  if {$driver eq "" || $other || [llength $repeaters] > 1} {
    puts "arm: $net_name left: [expr {$driver eq "" ? "no cell driver" : "$other loads that are not buffers, [llength $repeaters] repeaters"}]"
    lappend left $net_name
    continue
  }

  # Every final load: the net's own and those behind the repeater
  set final [lmap iterm $loads {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set reuse ""
  if {[llength $repeaters]} {
    set reuse [lindex $repeaters 0]
    foreach iterm [[[$reuse findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend final [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach load $final {
    lassign [centre [$block findInst [lindex $load 0]]] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [centre [$driver getInst]] driver_x driver_y
  set load_x [expr {$sum_x / [llength $final]}]
  set load_y [expr {$sum_y / [llength $final]}]

  # Candidate spots: the straight midpoint, then the centres of the guides,
  # the most evenly placed between driver and loads first
  set spots [list [list 0 [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set imbalance [expr {abs(abs($x - $driver_x) + abs($y - $driver_y) - abs($x - $load_x) - abs($y - $load_y))}]
    lappend spots [list [expr {$imbalance + 1}] $x $y]
  }

  # The nearest free spot for the arm buffer within 5 um of the first
  # candidate that has one, its own old place freed if it is the repeater
  set master [$db findMaster $arm_master]
  set width [$master getWidth]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_box dy]
  set place ""
  foreach candidate [lsort -integer -index 0 $spots] {
    lassign $candidate imbalance spot_x spot_y
    set row_y [expr {$spot_y - ($spot_y - [$row_box yMin]) % $row_height}]
    set best_distance [expr {$reach + 1}]
    foreach step {0 -1 1 -2 2 -3 3} {
      set y [expr {$row_y + $step * $row_height}]
      foreach gap [row_gaps $y [expr {$reuse eq "" ? "" : [$reuse getName]}]] {
        lassign $gap gap_left gap_right orient
        if {$gap_right - $gap_left < $width} {
          continue
        }
        set x [expr {min(max($spot_x - $width / 2, $gap_left), $gap_right - $width)}]
        set distance [expr {abs($x + $width / 2 - $spot_x) + abs($y - $spot_y)}]
        if {$distance < $best_distance} {
          set place [list $x $y $orient]
          set best_distance $distance
        }
      }
    }
    if {$place ne ""} {
      break
    }
  }
  if {$place eq ""} {
    puts "arm: $net_name left: no room for $arm_master within 5 um of its midpoint or of any of its guides"
    lappend left $net_name
    continue
  }
  puts [format "arm: %s: spot (%.3f, %.3f) um, %.3f um nearer the driver than the loads' centroid (%.3f, %.3f) um, or farther" \
    $net_name [expr {$spot_x / double($dbu)}] [expr {$spot_y / double($dbu)}] [expr {($imbalance - 1) / double($dbu)}] \
    [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]]
  lassign $place x y orient
  if {$reuse ne ""} {
    move_in_rows [$reuse getName] $x $y $width
  } else {
    dict lappend rows $y [list $x [expr {$x + $width}] arm_$x]
  }
  set before [lmap load $final {format "%s/%s %.1f" {*}$load [arrival [join $load /]]}]
  lappend edits [list arm_buffer [[$driver getInst] getName] [[$driver getMTerm] getName] \
    [expr {$reuse eq "" ? "" : [$reuse getName]}] $x $y $orient $arm_master $final]
  puts [format "arm: %s (driver %s, %s) gets %s %s at (%.3f, %.3f) um for %d loads; arrival at SS before: %s" \
    $net_name [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $arm_master \
    [expr {$reuse eq "" ? "(new)" : "(was [$reuse getName], [[$reuse getMaster] getName])"}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $final] [join $before ", "]]
}

set file [open $results_dir/${eco_to}_edits.tcl w]
puts $file "# Generated by flow/clock_arm.tcl from $eco_from: clock nets over $clock_limit ps put behind one arm buffer"
foreach edit $edits {
  puts $file $edit
}
close $file
puts "arm: [llength $edits] edits written to $results_dir/${eco_to}_edits.tcl, [llength $left] clock nets left: $left"
