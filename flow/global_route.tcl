# Global route

source flow/common.tcl
source flow/hold_pad.tcl
set ::clock_tree_built 1
open_stage 4_2_cts_repair
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route signals on M2 to M7 and the clock above its leaves on M6 and M7 alone;
# M8 and M9 carry the power mesh
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

pin_access
global_route -congestion_iterations 100 -congestion_report_file $results_dir/congestion.rpt -verbose

# Repair slew and capacitance on the routed estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 70 -max_passes 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Pad the hold misses in one batch, a chain of BUFx2 in front of each pin,
# with a margin of 10 ps that detailed routing does not eat: in R2 the worst
# hold slack at FF was -2.7 ps on these estimates and -8.6 ps on the
# extracted routed wires. The resizer's own hold repair routes the design
# again after every buffer here, which ran for over an hour without ending.
# A data pin is padded only where its setup slack pays for the chain at the
# slow corner, about twice the delay that it adds at the fast one.
set hold_margin 10.0
estimate_parasitics -global_routing
set misses [hold_misses $hold_margin]
set pads {}
foreach miss $misses {
  lassign $miss pin slack
  set count [expr {int(ceil(($hold_margin - $slack) / 9.0))}]
  set name [get_full_name $pin]
  if {![string match */SI $name] && ![string match *u_macro/* $name]} {
    set setup [get_property $pin slack_max]
    if {$setup < 20.0 * $count + 20.0} {
      continue
    }
  }
  lappend pads [list [sta::sta_to_db_pin $pin] $count]
}
global_route -start_incremental
set pad_cells 0
foreach entry $pads {
  lassign $entry iterm count
  incr pad_cells [pad_pin $iterm [lrepeat $count BUFx2_ASAP7_75t_R] hold_route_$pad_cells]
}
global_connect
detailed_placement
global_route -end_incremental
puts "route: padded [llength $pads] of [llength $misses] hold misses with $pad_cells buffers"

# The resizer stops with EST-0104 (inconsistent parasitics state) once cells
# were added by odb inside an incremental routing window, so any hold miss
# left here goes to the ECO on the routed database

# ASAP7's technology carries no antenna rules, so this reports only
check_antennas

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_core_usage
save_stage 5_1_grt
