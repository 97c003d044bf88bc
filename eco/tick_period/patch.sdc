# Tick period patch: clock and register inputs

create_clock -name clk -period 1111 [get_ports clk]

# The inputs come from start registers and the start logic's next states, which arrive late in the cycle
set_input_delay 150 -clock clk [get_ports *_qn*]
set_input_delay 950 -clock clk [get_ports *_next*]
set_output_delay 50 -clock clk [all_outputs]
