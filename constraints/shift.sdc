# Scan shift mode

source constraints/clocks_shift.tcl

# Shift the chains
set_case_analysis 1 [get_ports scan_en]
# test_mode is asserted for the whole of shift
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.tcl
source constraints/grade.tcl

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

source constraints/ports_shift.tcl
source constraints/ports_test.tcl
source constraints/crossings.tcl
