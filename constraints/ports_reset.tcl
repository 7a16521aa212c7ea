# Asynchronous resets in functional mode

# Time each reset from its own domain, bounded with the crossings
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
