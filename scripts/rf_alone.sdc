# Register file synthesized on its own: the core clock, with the address and data arriving from
# registers and the read data going on to a register through the users' own logic.

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 100 -clock clk [get_ports {rst_n read_load* read_addr* write_en* write_addr* write_data*}]
set_output_delay 500 -clock clk [get_ports read_data*]
