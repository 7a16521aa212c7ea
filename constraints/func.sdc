# Functional mode

source constraints/clocks_func.tcl

# The flow leaves the test controls free, so that scan_en gets a buffer tree and the chains get hold repair
if {![info exists ::env(FLOW_TEST_CONTROLS_FREE)]} {
  # Hold scan and test logic in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_mode selects no functional path
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Neither control switches in a timed mode, so the flow repairs their nets for slew alone
  set_false_path -from [get_ports {scan_en test_mode}]
}

source constraints/boundary.tcl
source constraints/grade.tcl

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

source constraints/ports_pu.tcl
source constraints/ports_axi.tcl
source constraints/ports_output.tcl
source constraints/ports_apb.tcl
source constraints/ports_test.tcl
source constraints/ports_reset.tcl
source constraints/crossings.tcl
