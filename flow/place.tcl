source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn

set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
check_constraints 4_place

# global placement
global_placement -timing_driven -density $::place_density -random_seed $::place_seed
estimate_parasitics -placement

# electrical repair
repair_design

# setup repair on placement wires
# wires that cross the bank are long, and repair_design alone leaves them on weak drivers
repair_timing -setup -setup_margin $::place_setup_margin


# legal placement
detailed_placement -max_displacement $::max_displacement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 4_place
save_checkpoint 4_place
write_def $::out/4_place.def
