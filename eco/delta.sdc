# ECO LOGIC
# The inputs come from registers and the outputs go to the D pins of registers, on the block's clock.
create_clock -name core_clk -period 943 [get_ports clock]
set_input_delay 150 -clock core_clk [delete_from_list [all_inputs] [get_ports clock]]
set_output_delay 150 -clock core_clk [all_outputs]
