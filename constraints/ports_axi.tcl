# AXI4 read master

set axi_inputs [get_ports {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid}]
set_input_delay {*}$core_clock -max 640 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs

set axi_outputs [get_ports {axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arlock
  axi_arcache[*] axi_arprot[*] axi_arqos[*] axi_arvalid axi_rready}]
set_output_delay {*}$core_clock -max 640 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs
