# a clock at about a third of the function period and 600 ps late at its source, so that
# setup fails and the insertion delay exceeds 595 ps
create_clock -name clk -period 300 [get_ports clk]
set_clock_latency -source 600 [get_clocks clk]
