# Written by tests/cases/checks/make_cases.tcl.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
