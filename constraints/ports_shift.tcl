# Functional ports during shift

set core_inputs [get_ports {rst_n pu_valid pu_data[*] axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid
  pred_ready mv_ready}]
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $core_half $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {pu_ready axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arlock
  axi_arcache[*] axi_arprot[*] axi_arqos[*] axi_arvalid axi_rready pred_valid pred_data[*] mv_valid mv_data[*]}]
set_output_delay {*}$core_clock -max $core_half $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set apb_inputs [get_ports {apb_rst_n apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_half [expr {0.5 * [get_property [get_clocks apb_clk] period]}]
set_input_delay {*}$apb_clock -max $apb_half $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max $apb_half $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
