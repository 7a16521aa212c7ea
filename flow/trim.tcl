# Routed-database ECO, third pass, the edits: the last slew pins
#
# Passes 1 and 2 (eco.tcl, eco_apply.tcl) leave a pin or two over the
# specification's 80 ps at SS (R6: wire60083/A at 82.1 ps). This pass finds
# the pins still over the limit at SS, TT or FF on the final routed wires and
# resizes their driver where it stands, trying every stronger size of its
# family from the weakest up, and then the nearest free site within 3 um,
# and then the cell itself in a faster Vt flavor where it stands. It
# adds a repeater only where one fits within 3 um of its planned spot and
# outside a channel between two SRAMs, since repeaters planned in the full
# channel between the above-row SRAMs landed 27 to 35 um away (R6, R7).

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)

# Sign-off judges slew at SS, TT and FF
open_stage $eco_from {slow SS typical TT fast FF}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Judge against 2 ps under the limit: the resized cell's pins move and its
# nets are routed again. Aim for 5 ps under it when choosing a size.
set trim_limit 78.0
set trim_target 75.0
set reach [expr {round(3.0 * $dbu)}]

extract_routed $results_dir/${eco_to}_before.spef
lassign [worst_slacks] setup_before hold_before
puts [format "trim: worst setup at SS %.1f ps, worst hold at FF %.1f ps before" $setup_before $hold_before]

# Row index of the placed cells, fillers left out, since the apply script
# takes them out before it places anything
index_rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Where a cell of the given width fits. In place, the wider cell covers its
# own footprint in its row, shifted left by the growth at most; near, it
# takes the nearest free spot within the reach, in its row or the rows next
# to it. Returns x, y, orientation and the distance moved, or nothing.
proc room_for {inst width mode} {
  global reach
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set height [$box getDY]
  set growth [expr {max(0, $width - [$box getDX])}]
  set best ""
  set best_distance [expr {$reach + 1}]
  foreach step [expr {$mode eq "in_place" ? {0} : {0 -1 1}}] {
    set row_y [expr {$y + $step * $height}]
    foreach gap [row_gaps $row_y [$inst getName]] {
      lassign $gap gap_left gap_right orient
      if {$gap_right - $gap_left < $width} {
        continue
      }
      set place [expr {min(max($x, $gap_left), $gap_right - $width)}]
      if {$mode eq "in_place" && ($place > $x || $place < $x - $growth)} {
        continue
      }
      set distance [expr {abs($place - $x) + abs($row_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $place $row_y $orient $distance]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Tell whether a spot lies in a channel between two SRAMs: an SRAM on both
# sides of it within 15 um, across or along the rows
proc in_channel {x y} {
  global macros dbu
  set near [expr {15 * $dbu}]
  set west 0
  set east 0
  set south 0
  set north 0
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1} {
      if {$x1 <= $x && $x - $x1 <= $near} {
        set west 1
      }
      if {$x0 >= $x && $x0 - $x <= $near} {
        set east 1
      }
    }
    if {$x >= $x0 && $x <= $x1} {
      if {$y1 <= $y && $y - $y1 <= $near} {
        set south 1
      }
      if {$y0 >= $y && $y0 - $y <= $near} {
        set north 1
      }
    }
  }
  return [expr {($west && $east) || ($south && $north)}]
}

# Stronger sizes of a cell's family in its own flavor, weakest first. The
# sizes that synthesis may not use (xp and x1p) are left out.
proc drive_of {size} {
  regsub {f$} $size {} size
  return [string map {p .} [expr {[string index $size 0] eq "p" ? "0$size" : $size}]]
}

proc stronger_sizes {master} {
  global db
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_\w+)$} [$master getName] -> family size flavor]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set sizes {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $family]x(\[0-9\]+f?)${flavor}\$" [$other getName] -> other_size]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {[drive_of $other_size] > [drive_of $size] \
            || ([drive_of $other_size] == [drive_of $size] && [$other getWidth] > [$master getWidth])} {
        lappend sizes [list [drive_of $other_size] [$other getWidth] $other]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $sizes]] {lindex $entry 2}]
}

# The same cell in the faster Vt flavors (same footprint), slower first
proc faster_flavors {master} {
  global db
  set name [$master getName]
  set found {}
  foreach {from targets} {_ASAP7_75t_R {_ASAP7_75t_L _ASAP7_75t_SL} _ASAP7_75t_L {_ASAP7_75t_SL}} {
    if {[string match *$from $name]} {
      foreach to $targets {
        set other [$db findMaster [string range $name 0 end-[string length $from]]$to]
        if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# The pins over the limit and their drivers
set pins [slew_pins_over $trim_limit]
puts "trim: [llength $pins] pins over $trim_limit ps at SS, TT or FF"
set nets [dict create]
foreach name $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "trim: $name is on the clock net [get_full_name $net], left to the clock tree"
    continue
  }
  dict set nets [get_full_name $net] 1
}

# TRIM_MAX_NETS bounds the nets taken, for a trial of the script on an
# earlier database with many pins over the limit
set net_names [dict keys $nets]
if {[info exists ::env(TRIM_MAX_NETS)]} {
  set net_names [lrange $net_names 0 [expr {$::env(TRIM_MAX_NETS) - 1}]]
  puts "trim: [llength $net_names] of [dict size $nets] nets taken (TRIM_MAX_NETS)"
}
set edits {}
set left {}
foreach net_name $net_names {
  set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "trim: $net_name has [llength $drivers] cell drivers, left"
    lappend left $net_name
    continue
  }
  set driver [lindex $drivers 0]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set name [$inst getName]
  set master [$inst getMaster]
  set before [net_slews $net_name]
  puts "trim: net $net_name, driver $name ([$master getName]), worst slew at SS/TT/FF [format_slews $before]"

  # Each stronger size grown in place, then each one at the nearest free
  # spot, then the cell itself in a faster Vt where it stands (the hold pads
  # that drive SRAM pins in the full channel between the above-row SRAMs
  # had no room for a larger size in run R13), judged on the extracted wires
  set chosen ""
  foreach mode {in_place near faster_vt} {
    set candidates [expr {$mode eq "faster_vt" ? [faster_flavors $master] : [stronger_sizes $master]}]
    foreach larger $candidates {
      set place [room_for $inst [$larger getWidth] [expr {$mode eq "faster_vt" ? "in_place" : $mode}]]
      if {$place eq ""} {
        puts "trim:   [$larger getName]: no room ([string map {_ { }} $mode])"
        continue
      }
      $inst swapMaster $larger
      set after [net_slews $net_name]
      lassign [worst_slacks] setup hold
      set worst [expr {max([dict get $after slow], [dict get $after typical], [dict get $after fast])}]
      puts [format "trim:   %s at %.3f %.3f um (moved %.3f um): slew %s, setup %.1f ps, hold %.1f ps" \
        [$larger getName] [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
        [expr {[lindex $place 3] / double($dbu)}] [format_slews $after] $setup $hold]
      $inst swapMaster $master
      if {$worst <= $trim_target && $setup >= min(0.0, $setup_before) && $hold >= min(0.0, $hold_before)} {
        set chosen [list $larger $place $after]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen ne ""} {
    lassign $chosen larger place after
    lassign $place x y orient distance
    $inst swapMaster $larger
    lappend edits [list trim_resize $name [$larger getName] $x $y $orient]
    puts "trim: $name [$master getName] -> [$larger getName], slew at SS/TT/FF [format_slews $before] before, [format_slews $after] estimated"
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial] && [$other getName] ne $net_name} {
        puts "trim: $name's net [$other getName] at [[$iterm getMTerm] getName], worst slew at SS/TT/FF [format_slews [net_slews [$other getName]]] estimated"
      }
    }
    # Keep the row index up to date for the next net
    move_in_rows $name $x $y [$larger getWidth]
    continue
  }

  # A repeater in front of the farther half of the loads, only where it
  # fits near its spot and outside a channel between SRAMs. The far loads
  # must have the setup slack for its delay at SS (up to 39 ps in run R5),
  # as in the first two passes.
  lassign [far_half $inst [[[sta::sta_to_db_pin $driver] getMTerm] getName]] far load_count spot_x spot_y
  set far_slack 1e9
  foreach load $far {
    set far_slack [expr {min($far_slack, [setup_slack [lindex $load 0] [lindex $load 1]])}]
  }
  set repeater [$db findMaster BUFx6f_ASAP7_75t_L]
  set place ""
  if {$far_slack <= 40.0} {
    puts [format "trim: %s: its far loads have %.1f ps of setup slack, under the 40 ps that a repeater needs" $net_name $far_slack]
  } elseif {[llength $far] && ![in_channel $spot_x $spot_y]} {
    set row_height [[lindex [$block getRows] 0] getBBox]
    set row_height [$row_height dy]
    set row_y [expr {$spot_y - ($spot_y - [[[lindex [$block getRows] 0] getBBox] yMin]) % $row_height}]
    set best_distance [expr {$reach + 1}]
    foreach step {0 -1 1} {
      foreach gap [row_gaps [expr {$row_y + $step * $row_height}] ""] {
        lassign $gap gap_left gap_right orient
        if {$gap_right - $gap_left < [$repeater getWidth]} {
          continue
        }
        set spot [expr {min(max($spot_x, $gap_left), $gap_right - [$repeater getWidth])}]
        set distance [expr {abs($spot - $spot_x) + abs($row_y + $step * $row_height - $spot_y)}]
        if {$distance < $best_distance} {
          set place [list $spot [expr {$row_y + $step * $row_height}] $orient]
          set best_distance $distance
        }
      }
    }
  }
  if {$place eq ""} {
    puts "trim: $net_name left: no size clears it and no repeater fits within 3 um of ([expr {$spot_x / double($dbu)}], [expr {$spot_y / double($dbu)}]) um outside a channel"
    lappend left $net_name
    continue
  }
  lassign $place px py orient
  lappend edits [list trim_repeat $name [[[sta::sta_to_db_pin $driver] getMTerm] getName] $px $py $orient \
    [lmap load $far {lrange $load 0 1}]]
  dict lappend rows $py [list $px [expr {$px + [$repeater getWidth]}] repeater_$px]
  puts "trim: $net_name gets a BUFx6f at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) um for [llength $far] of $load_count loads"
}

# Write the edits for a fresh read of the routed database, since extraction
# has dropped the router's patch wires from this one
set file [open $results_dir/${eco_to}_edits.tcl w]
puts $file "# Generated by flow/trim.tcl from $eco_from: drivers resized for the last slew pins"
foreach edit $edits {
  puts $file $edit
}
close $file
puts "trim: [llength $edits] edits written to $results_dir/${eco_to}_edits.tcl, [llength $left] nets left: $left"
