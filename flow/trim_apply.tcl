# Routed-database ECO, third pass, applied; also the clock arm stage's
# edits (flow/clock_arm.tcl)
#
# Only the edited cells move: every other cell is locked while they are
# legalized (R6's place50998 moved 13.2 um when the placer gave its gap to
# a new repeater). Only the edited cells' nets are routed again, and every
# other net's wire is fixed meanwhile, so that the router cannot rip up and
# reroute wiring far from the edit (R8: the router's repair of the old
# wiring at (111.9, 135) um left two clock nets open).
#
# With LAST_PASS=1 (the third pass, whose wires reach the layout) the
# stage also keeps the clock_trunk rule's spacing from the fixed wide
# wires, which the router reads at the default width, and mends the V1
# corner pairs that the router's rules allow and the kit's deck does not
# (flow/route_checks.tcl). The arm stage's wires are all routed again by
# the second pass, so it runs without them.

source flow/common.tcl
source flow/eco_common.tcl
source flow/wire_type.tcl
source flow/route_checks.tcl
set ::clock_tree_built 1
set last_pass [expr {[info exists ::env(LAST_PASS)] && $::env(LAST_PASS)}]
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
open_stage $eco_from {slow SS typical TT fast FF}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set edited {}
proc trim_resize {name master x y orient} {
  global block db edited
  set inst [$block findInst $name]
  $inst swapMaster [$db findMaster $master]
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend edited $inst
}

set repeats {}
proc trim_repeat {name pin x y orient loads} {
  global repeats
  lappend repeats [list $name $pin $x $y $orient $loads]
}

# A clock net's loads behind one arm buffer of the given master: the
# repeater named, swapped and moved, or a new one
set arms {}
proc arm_buffer {driver pin reuse x y orient master loads} {
  global arms
  lappend arms [list $driver $pin $reuse $x $y $orient $master $loads]
}

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
source $results_dir/${eco_to}_edits.tcl

# V1 corner pairs of the routed input, and those that an earlier attempt
# left (listed by net and obstruction box, see below)
set v1_pairs {}
set v1_listed {}
set v1_file $results_dir/${eco_to}_v1_pairs.txt
if {$last_pass} {
  set start [clock seconds]
  set v1_pairs [v1_corner_pairs]
  puts "trim: [llength $v1_pairs] V1 corner pairs under 0.023 um in $eco_from, searched in [expr {[clock seconds] - $start}] s"
  if {[file exists $v1_file]} {
    set handle [open $v1_file]
    set v1_listed [split [string trim [read $handle]] "\n"]
    close $handle
    puts "trim: [llength $v1_listed] V1 corner pairs listed by an earlier attempt"
  }
}
if {[llength $edited] + [llength $repeats] + [llength $arms] + [llength $v1_pairs] + [llength $v1_listed] == 0} {
  puts "trim: no edits, $eco_from kept as $eco_to"
  save_stage $eco_to
  exit
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental

set index 0
foreach entry $arms {
  lassign $entry driver pin reuse x y orient master loads
  set net [[[$block findInst $driver] findITerm $pin] getNet]
  if {$reuse ne ""} {
    set arm [$block findInst $reuse]
    $arm swapMaster [$db findMaster $master]
    set output [[$arm findITerm Y] getNet]
  } else {
    set arm [odb::dbInst_create $block [$db findMaster $master] ${eco_to}_arm_$index]
    set output [odb::dbNet_create $block ${eco_to}_arm_${index}_out]
    [$arm findITerm A] connect $net
    [$arm findITerm Y] connect $output
  }
  $arm setOrient $orient
  $arm setLocation $x $y
  $arm setPlacementStatus PLACED
  $output setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach load $loads {
    lassign $load load_inst load_pin
    set iterm [[$block findInst $load_inst] findITerm $load_pin]
    if {[$iterm getNet] ne $output} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts "trim: [$output getName] ([llength $loads] loads) behind [$arm getName] ($master) on [$net getName]"
  lappend edited $arm
  incr index
}
set index 0
foreach entry $repeats {
  lassign $entry name pin x y orient loads
  set net [[[$block findInst $name] findITerm $pin] getNet]
  lappend edited [insert_repeater $net ${eco_to}_repeat_$index $x $y $orient $loads]
  incr index
}
global_connect

# Legalize the edited cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edited $inst] < 0} {
    lappend locked $inst
  }
}
place_with_locked $locked
foreach inst $edited {
  set name [$inst getName]
  lassign [$inst getLocation] x1 y1
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] x0 y0
    set moved [format "moved %.3f um from its place" [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  } else {
    set moved "new"
  }
  puts [format "trim: %s (%s) at %.3f %.3f um, %s" $name [[$inst getMaster] getName] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $moved]
}
set unmoved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    error "trim: [$inst getName] moved although locked"
  }
  incr unmoved
}
puts "trim: $unmoved other cells kept in place"
global_route -end_incremental

# Route the edited cells' nets again, with every other wire fixed
set touched [dict create]
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Route again the nets of pins that had no access point in an earlier
# attempt (DRT-1231 ends the router, and flow/flow.mk runs the stage again)
set access_file $results_dir/${eco_to}_access_pins.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "trim: no instance for $pin_name in $access_file"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "trim: $pin_name had no access point, net [$net getName] routed again"
    dict set touched [$net getName] $net
  }
  close $handle
}
# Nets of V1 corner pairs, each routed again with an obstruction round
# the other cut
set keepouts {}
if {$last_pass} {
  lassign [v1_pair_repairs $v1_pairs] v1_nets keepouts
  foreach line $v1_listed {
    lassign $line name x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trim: no net $name of $v1_file"
    }
    dict set v1_nets $name $net
    lappend keepouts [odb::dbObstruction_create $block [[$db getTech] findLayer V1] $x0 $y0 $x1 $y1]
    puts "trim: $name routed again with a V1 obstruction at $x0 $y0 $x1 $y1, listed by an earlier attempt"
  }
  dict for {name net} $v1_nets {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set fixed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    lappend fixed $net
  }
}
set start [clock seconds]
set recorded [record_wires $fixed]
foreach net $fixed {
  set_wire_type $net FIXED
}
puts "trim: [dict size $touched] nets to route: [dict keys $touched]; [llength $fixed] other wires recorded and fixed in [expr {[clock seconds] - $start}] s"
set rule_nets [dict create]
if {$last_pass} {
  set rule_nets [rule_nets $fixed]
  set rule_keepouts [rule_net_keepouts $rule_nets]
  puts "trim: [dict size $rule_nets] fixed nets on a non-default rule covered by [llength $rule_keepouts] obstructions"
  lappend keepouts {*}$rule_keepouts
}

# A few nets are routed, so the markers are gone within an iteration or
# two (one in the trial on R10). Stop after five rather than thirty, and
# fail on any marker left, since one that the router can't clear here is
# against a fixed wire and needs the edit changed.
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
set drc_report $results_dir/${eco_to}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 5 -verbose 1
puts "trim: detailed routing took [expr {[clock seconds] - $start}] s at $::env(ROUTE_THREADS) threads"
foreach net $fixed {
  set_wire_type $net ROUTED
}
remove_keepouts $keepouts
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    error "trim: $name has no wire after detailed routing"
  }
}
if {[file size $drc_report] > 0} {
  error "trim: the router left markers, see $drc_report"
}

# The routed nets against the drawn wide wires, and the V1 corners of the
# whole layout again. A pair left is listed for the next attempt, which
# flow/flow.mk starts, with its net and the obstruction to route it with.
if {$last_pass} {
  set misses [rule_spacing_misses [dict values $touched] $rule_nets]
  foreach miss $misses {
    puts [format "trim: %s within %.4f um of %s on %s at %.3f %.3f um" \
      [lindex $miss 0] [lindex $miss 5] [lindex $miss 1] [lindex $miss 2] [lindex $miss 3] [lindex $miss 4]]
  }
  if {[llength $misses]} {
    error "trim: [llength $misses] wires closer to a non-default rule wire than its spacing"
  }
  puts "trim: no routed wire within a non-default rule's spacing of [dict size $rule_nets] fixed nets"
  set v1_left [v1_corner_pairs]
  if {[llength $v1_left]} {
    set repairs [lindex [v1_pair_repairs $v1_left] 2]
    set handle [open $v1_file a]
    foreach repair $repairs {
      puts $handle $repair
    }
    close $handle
    error "trim: [llength $v1_left] V1 corner pairs under 0.023 um after routing, listed in $v1_file for the next attempt"
  }
  puts "trim: no V1 corner pair under 0.023 um after routing"
}

# Every other wire must be as it was, shape by shape
set start [clock seconds]
set changed [changed_wires $recorded]
if {[llength $changed]} {
  foreach entry [lrange $changed 0 19] {
    puts "trim: changed wire [lindex $entry 0]: [lindex $entry 1]"
  }
  error "trim: [llength $changed] wires of untouched nets changed"
}
puts "trim: [dict size $recorded] wires of untouched nets compared shape by shape, none changed, in [expr {[clock seconds] - $start}] s"

fill_rows
save_stage $eco_to
check_placement -verbose

# The touched nets' slew and the worst slack on the new wires
extract_routed $results_dir/${eco_to}_after.spef
dict for {name net} $touched {
  puts "trim: net $name, worst slew at SS/TT/FF [format_slews [net_slews $name]] after"
}
lassign [worst_slacks] setup hold
puts [format "trim: worst setup at SS %.1f ps, worst hold at FF %.1f ps after" $setup $hold]
set over [slew_pins_over 80.0]
puts "trim: [llength $over] pins over 80 ps at SS, TT or FF after: $over"
