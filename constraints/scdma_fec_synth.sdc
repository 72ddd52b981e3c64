# read by synthesis of the 106 MHz outlines after their constraints: the
# clock tree's insertion delay at the slow corner (2.4 to 3.4 ns in the
# layouts of release 1.4), so that each clock gate's enable is timed
# against the gate's clock pin, which leads its registers by the gate's own delay; the
# layout and sign-off propagate the built tree and never read this file
set_clock_latency 3.0 [get_clocks clk]
