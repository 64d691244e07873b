# Clock tree case with a long unbalanced branch

create_clock -name clk -period 1000 [get_ports clk]

# Limit the clock-path slew far below what the branch can meet
set_max_transition 10 -clock_path [get_clocks clk]
