# Flow gate after global placement

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_macros {fakeram_256x64 fakeram7_128x64 fakeram_256x128}
set mode $::env(GATE_MODE)
set failures 0

proc gate_fail {message} {
  global failures
  puts "GATE FAIL: $message"
  incr failures
}

# Read the views at the slow corner, as sign-off reads one corner a session
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro $sram_macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fail any object query in the SDC whose pattern matches nothing
proc guard_query {command} {
  rename ::$command ::gate_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {"-quiet" ni $options && "-of_objects" ni $options && [string index $patterns 0] ne "-"} {
      foreach pattern $patterns {
        if {![llength [::gate_original_COMMAND -quiet {*}$options $pattern]]} {
          gate_fail "COMMAND $pattern matches nothing"
        }
      }
    }
    uplevel 1 [list ::gate_original_COMMAND {*}$args]
  }]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  guard_query $command
}

if {[catch {read_sdc constraints/$mode.sdc} message]} {
  gate_fail "constraints/$mode.sdc: $message"
}
puts "GATE read constraints/$mode.sdc"

# Check every endpoint in functional mode. OpenSTA stops the clock at gates held open in shift, so sign-off alone judges that mode.
if {$mode eq "func"} {
  with_output_to_variable report {
    check_setup -verbose
  }
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      gate_fail "check_setup: [string trim $line]"
    }
  }
  puts "GATE checked the setup of every endpoint"
}

# Macros: inside the core, on the grid, R0 or MY, fixed, and apart from each other
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    gate_fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    gate_fail "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    gate_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      gate_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "GATE checked [llength $macros] macros"

# Supplies: every supply pin on VDD or VSS, and both nets in one piece with the macros on them
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      gate_fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
puts "GATE checked $supply_pins supply pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    gate_fail "$net grid: $message"
  }
}

puts "GATE RESULT $mode $failures"
exit [expr {$failures > 0}]
