# Pin plan

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: $patterns matches no port"
  }
  return $names
}

# Clock at the southwest corner, where the SoC's clock spine drops
place_pin -pin_name clk -layer M4 -location {0 3.0} -pin_size {0.192 0.024} -force_to_die_boundary

set die [[ord::get_db_block] getDieArea]
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_width [expr {[$die dx] / $microns}]
set die_height [expr {[$die dy] / $microns}]
proc span {edge from to size} {
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $size}] [expr {$to * $size}]]
}

# West edge: test and reset, APB, PU input from south to north
set_io_pin_constraint -region [span left 0.03 0.20 $die_height] -pin_names [port_names {rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region [span left 0.22 0.48 $die_height] -pin_names [port_names {apb_*}]
set_io_pin_constraint -region [span left 0.51 0.97 $die_height] -pin_names [port_names {pu_*}]

# North edge: AXI above the scheduler and the luma columns
set_io_pin_constraint -region [span top 0.32 0.67 $die_width] -pin_names [port_names {axi_*}]

# East edge: prediction and vector outputs
set_io_pin_constraint -region [span right 0.04 0.96 $die_height] -pin_names [port_names {pred_* mv_*}]
