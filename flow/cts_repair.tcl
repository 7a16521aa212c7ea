# Timing repair on the clock tree

source flow/common.tcl
source flow/hold_pad.tcl

# Time the built tree: port budgets follow its mean arrival
set ::clock_tree_built 1
open_stage 4_1_cts
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Buffer the enables of the copied clock gates, which now reach many gates.
# The margins leave room for the routed wires, which are slower than these
# estimates.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup first
repair_timing -setup -repair_tns 100 -max_utilization 68 -max_passes 10

# Pad the hold misses at scan inputs and SRAM inputs in one batch, a chain
# of the kit's hold cells in front of each pin. The SRAMs want 50 ps of hold,
# and chain neighbors on different leaves miss by the skew between them. The
# resizer takes these one endpoint at a time, which at some 3,000 endpoints
# runs for hours. In a chain at FF, HB4xp67 adds about 40 ps, HB3xp67 31,
# HB2xp67 22, HB1xp67 15 and BUFx2 9.
proc hold_masters {need} {
  set masters [lrepeat [expr {int($need / 40.0)}] HB4xp67_ASAP7_75t_R]
  set rest [expr {$need - 40.0 * [llength $masters]}]
  foreach {size delay} {HB3xp67 24 HB2xp67 15 HB1xp67 9 BUFx2 0} {
    if {$rest > $delay} {
      lappend masters ${size}_ASAP7_75t_R
      break
    }
  }
  return $masters
}

set padded 0
set pad_cells 0
foreach miss [hold_misses 5.0] {
  lassign $miss pin slack
  set name [get_full_name $pin]
  if {![string match */SI $name] && ![string match *u_macro/* $name]} {
    continue
  }
  set masters [hold_masters [expr {5.0 - $slack}]]
  incr pad_cells [pad_pin [sta::sta_to_db_pin $pin] $masters hold_pad_$padded]
  incr padded
}
global_connect
detailed_placement
puts "repair: padded $padded scan and SRAM inputs with $pad_cells buffers"
estimate_parasitics -placement

# Repair the rest of hold with a small margin for the wires to come
repair_timing -hold -hold_margin 5 -max_utilization 68
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_core_usage
save_stage 4_2_cts_repair
