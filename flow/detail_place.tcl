# Detailed placement

source flow/common.tcl
open_stage 3_1_global_place

# Drop the partial blockages that held room for hold buffers, since the legalizer takes them as hard
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize and improve
detailed_placement
optimize_mirroring

# Repair setup on the placed wires, then legalize what moved
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 62 -max_passes 10
detailed_placement
check_placement -verbose

# Report timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -corner slow -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_core_usage
save_stage 3_2_detail_place
