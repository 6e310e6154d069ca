# Constraints with two faults for the CI flow check: a port name that
# matches nothing (disp_flsh) and no output delays, which leaves every lane
# output unconstrained.
create_clock -name core_clk -period 1000 [get_ports clk]
set_input_delay -clock core_clk -max 550 [get_ports disp_flsh]
