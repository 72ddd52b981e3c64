source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn

set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
check_constraints 4_place

# global placement
global_placement -timing_driven -density $::place_density -random_seed $::place_seed
# read capture under the pins
# a frame buffer's read data arrives late in the cycle, so each capture flop
# goes right below its data pin, even bits in the row against the halo and odd
# bits in the next, where the legalizer only has to settle them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set row_x0 [$core xMin]
set row_y0 [$core yMin]
foreach inst [$block getInsts] {
    if {![regexp {^u_pool\.buffer\\?\[(\d)\\?\]\.capture\\?\[(\d+)\\?\]} [$inst getName] -> buffer bit]} {
        continue
    }
    set macro [$block findInst u_fb$buffer.u_sram]
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set width [[$inst getMaster] getWidth]
        set x [expr {$row_x0 + (($pin_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    set halo [expr {round($::macro_halo * $dbu)}]
    set tier [expr {$bit % 2}]
    if {[$macro getOrient] eq "MX"} {
        set base [expr {([$macro_box yMax] + $halo - $row_y0 + $row_height - 1) / $row_height}]
        set y [expr {$row_y0 + ($base + $tier) * $row_height}]
    } else {
        set base [expr {([$macro_box yMin] - $halo - $row_y0) / $row_height - 1}]
        set y [expr {$row_y0 + ($base - $tier) * $row_height}]
    }
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            set x [expr {max($x, [[$row getBBox] xMin])}]
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation $x $y
}

estimate_parasitics -placement

# read data nets stay as drawn
# a buffer on them would be pushed out of the channel's regions, so those that
# timing-driven placement has put there come out again
set read_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_fb*.u_sram] -filter "direction == output"]]
set read_buffers {}
foreach pin [get_pins -of_objects $read_nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend read_buffers [get_name $cell]
    }
}
puts "place: [llength $read_buffers] buffers on read data nets removed"
if {[llength $read_buffers]} {
    remove_buffers {*}$read_buffers
}
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_fb*.u_sram] -filter "direction == output"]]

# port buffers and ties
# every switching port gets its own buffer, whose port net later repair must
# not buffer again, and each tie cell serves nearby pins only, since one tie
# across the die gives a reset pin a 2.9 ns slew
buffer_ports
hold_port_nets
repair_tie_fanout -separation $::tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $::tie_separation sg13g2_tielo/L_LO

# electrical repair
repair_design

# setup repair on placement wires
# wires that cross the bank are long, and repair_design alone leaves them on weak drivers;
# no repair rebuilds logic, so that both outlines keep one netlist but for sizes and buffers
repair_timing -setup -setup_margin $::place_setup_margin -skip_pin_swap

# buffers that serve only a region join it before legalizing
absorb_all_regions

# legal placement
detailed_placement -max_displacement $::max_displacement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 4_place
save_checkpoint 4_place
write_def $::out/4_place.def
write_verilog $::out/4_place.v
