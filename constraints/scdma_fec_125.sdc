# constraints of the 125 MHz grade of the base outline: the core clock at
# 8.0 ns, port budgets at their shares of it, crossings bounded by 8.0 ns and
# a transition limit on every net (specification, The 125 MHz grade)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period 8.0
    set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]
# every net's transition at most 0.64 ns, the Liberty tables' point below
# 1.263 ns, so that no delay is read from the tables' widest step and a spare
# gate's fix meets the input slew that its cost was worked out at
set_max_transition 0.64 [current_design]

# mode
if {$mode eq "shift"} {
    # scan shift: every scan flop takes its scan input and clock gates stay open
    set_case_analysis 1 [get_ports scan_en]
} else {
    # functional operation: scan muxes and clock gate test enables held off
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports sym_ready]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# west: symbols from the despreader
set sym_inputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_chan[*] sym_code[*] sym_si[*]}]
set sym_outputs [get_ports sym_ready]

# north: burst descriptors
set desc_inputs [get_ports {desc_req_ready desc_valid desc_data[*]}]
set desc_outputs [get_ports {desc_req_valid desc_req_chan[*] desc_req_frame[*] desc_ready}]

# east: decoded bytes
set out_inputs [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*] out_chan[*] out_last out_burst_end out_corrected[*] out_uncorrectable}]

# south: scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# north: apb on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

if {$mode eq "shift"} {
    set sym_share 0.5
    set desc_share 0.5
    set out_share 0.5
    set apb_share 0.5
} else {
    set sym_share 0.65
    set desc_share 0.45
    set out_share 0.40
    set apb_share 0.40
}
set scan_share 0.5

set_input_delay {*}$core_clock -max [expr {$sym_share * $clk_period}] $sym_inputs
set_input_delay {*}$core_clock -min 0.0 $sym_inputs
set_output_delay {*}$core_clock -max [expr {$sym_share * $clk_period}] $sym_outputs
set_output_delay {*}$core_clock -min 0.0 $sym_outputs

set_input_delay {*}$core_clock -max [expr {$desc_share * $clk_period}] $desc_inputs
set_input_delay {*}$core_clock -min 0.0 $desc_inputs
set_output_delay {*}$core_clock -max [expr {$desc_share * $clk_period}] $desc_outputs
set_output_delay {*}$core_clock -min 0.0 $desc_outputs

set_input_delay {*}$core_clock -max [expr {$out_share * $clk_period}] $out_inputs
set_input_delay {*}$core_clock -min 0.0 $out_inputs
set_output_delay {*}$core_clock -max [expr {$out_share * $clk_period}] $out_outputs
set_output_delay {*}$core_clock -min 0.0 $out_outputs

set_input_delay {*}$core_clock -max [expr {$scan_share * $clk_period}] $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {$scan_share * $clk_period}] $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

set_input_delay {*}$apb_clock -max [expr {$apb_share * $pclk_period}] $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max [expr {$apb_share * $pclk_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# resets
set crossing_bound 8.0

# rst_n is asynchronous to clk and enters only its two-flop synchronizer;
# the zero input delay only gives the bound below a start
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves metastability, so a hold check at its input means nothing
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and enters only its two-flop synchronizer;
# the zero input delay only gives the bound below a start
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]
# the synchronizer resolves metastability, so a hold check at its input means nothing
set_false_path -hold -from [get_ports presetn]

# apb bridge
set core_first_stages [get_pins {u_bridge.u_sync_req.meta*/D u_bridge.u_sync_flag_ack.meta*/D}]
set apb_first_stages [get_pins {u_apb.u_sync_ack.meta*/D u_apb.u_sync_flag.meta*/D u_apb.u_sync_phase.meta*/D u_apb.u_sync_core_rst.meta*/D u_apb.u_sync_irq.meta*/D}]
set apb_held [get_cells {u_apb.br_write* u_apb.br_addr* u_apb.br_wdata*}]
set core_held [get_cells {u_csr.rdata* u_csr.err*}]

# request and reset flag acknowledge enter clk through two-flop synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $core_first_stages
# metastability is resolved by the second stage, so no hold check applies here
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages

# acknowledge, reset flag and its phase, core reset and interrupt level enter pclk through two-flop synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_first_stages
# metastability is resolved by the second stage, so no hold check applies here
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

# request fields are held from before the request rises until after the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_held -to [get_clocks clk]
# held data is sampled only once its request has passed the synchronizer
set_false_path -hold -from $apb_held -to [get_clocks clk]

# read data and error are held from before the acknowledge rises until the request falls
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks pclk]
# held data is sampled only once its acknowledge has passed the synchronizer
set_false_path -hold -from $core_held -to [get_clocks pclk]

# scan
# lockup latches exist only once the chains are stitched
set lockups [get_cells -quiet scan_lockup_*]
if {$mode ne "shift" && [llength $lockups]} {
    # the pclk segment of a chain joins clk through a lockup latch at each end, a path used only in shift
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockups -to [get_clocks {clk pclk}]
    # outside shift the scan inputs are not selected, so the crossing needs no hold check
    set_false_path -hold -from $lockups -to [get_clocks {clk pclk}]
}
