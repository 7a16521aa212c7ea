# Global placement

source flow/common.tcl
source flow/scan_chains.tcl
open_stage 2_4_tapcell

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set density 0.60

# Place cells alone, then the pins against them
global_placement -skip_io -density $density
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

# Stitch the chains where the flops landed
stitch_scan_chains

# Place again with timing
global_placement -timing_driven -density $density

# Buffer the ports and repair slew, capacitance and fanout. The fanout limit builds a tree for scan_en.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design
global_connect

report_core_usage
save_stage 3_1_global_place
