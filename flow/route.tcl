source [file join [file dirname [info script]] common.tcl]
set ::macro_metal1_sourced 1
source [file join [file dirname [info script]] macro_metal1.tcl]

read_corners
read_db $::out/5_cts.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $::out/reports/congestion.rpt
global_route -congestion_report_file $::out/reports/congestion.rpt
# the router writes the report only where an edge is over its adjusted
# capacity, so a route without one leaves an empty report
if {![file exists $::out/reports/congestion.rpt]} {
    close [open $::out/reports/congestion.rpt w]
    puts "route: no gcell edge over the adjusted capacity"
}
# the incremental routes below write the report again
file copy -force $::out/reports/congestion.rpt $::out/reports/congestion_first.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::hold_margin
repair_shift_hold $::hold_margin
join_regions_in_place
absorb_all_regions
detailed_placement -max_displacement $::max_displacement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# antennas
release_port_nets
repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
check_placement -verbose

# fill ahead of detailed routing
# decap cells are left out, since they break the kit's rule M1.b
filler_placement $::fill_cells
global_connect
check_placement -verbose

# detailed route
# strips of Metal1 blockage along the macro edges hold the router's wires at
# the kit's wide-line spacing from the SRAMs' own edge Metal1, and come out
# once the wires are drawn
set block [ord::get_db_block]
set strips [add_macro_metal1_strips $block]
detailed_route -output_drc $::out/reports/route_drc.rpt -droute_end_iter $::route_iterations -verbose 0
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
set crowded [macro_metal1_crowded $block]
report_macro_metal1 $crowded
puts "route: [dict size $crowded] nets with Metal1 nearer than $::macro_metal1_space um to a macro"
check_antennas -report_file $::out/reports/antenna.rpt
check_wiring

# routed database; the eco stage reads it
save_checkpoint 6_route
