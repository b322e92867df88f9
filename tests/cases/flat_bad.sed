s/-period 1111 \[get_ports clk\]/-period 700 [get_ports clk]/
