# read by synthesis of the 125 MHz grade after the grade's constraints: the
# clock tree's insertion delay at the slow corner (2.3 to 2.8 ns in the
# grade's layouts), so that each clock gate's enable is timed against the
# gate's clock pin, which leads its registers by the gate's own delay; the
# layout and sign-off propagate the built tree and never read this file
set_clock_latency 2.5 [get_clocks clk]
