source [file join [file dirname [info script]] common.tcl]
set ::macro_metal1_sourced 1
source [file join [file dirname [info script]] macro_metal1.tcl]

read_corners
read_db $::out/6_route.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# timing at extracted parasitics, as the router left it
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
report_stage 6_route_extracted

# cells and connections before the edits
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# port buffers
# an input port that is read drives one buffer and nothing else but antenna
# diodes; where repair has put other loads on the port net, a buffer goes in
# front of all of them
proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}
set added_port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk pclk}} {
        continue
    }
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[master_of $iterm] eq $::antenna_cell} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        if {![llength $loads] || ([llength $loads] == 1 && [string match sg13g2_buf_* [master_of [lindex $loads 0]]])} {
            continue
        }
        set tag [string map {[ _ ] {}} [$bterm getName]]
        $net setDoNotTouch 0
        insert_buffer -net [get_name [get_nets -of_objects [get_ports [$bterm getName]]]] -buffer_cell $::port_buffer_cell -buffer_name eco_port_$tag -net_name eco_port_net_$tag
        incr added_port_buffers
    } elseif {[llength $loads] || [llength $drivers] != 1 || ![string match sg13g2_buf_* [master_of [lindex $drivers 0]]]} {
        error "eco: output [$bterm getName] is not driven by its own buffer"
    }
}
puts "eco: $added_port_buffers input ports given their buffer again"
hold_port_nets

# slew, capacitance, then hold at the fast corner
repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
repair_enable_tree
repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::eco_hold_margin
repair_shift_hold $::eco_hold_margin

# only new, resized and moved cells move
# a cell that repair has moved away from its region leaves the region, or the
# legalizer would take it back there, undoing the repair
absorb_all_regions
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation] && [$inst getGroup] ne "NULL"} {
        set group [$inst getGroup]
        $group removeInst $inst
        puts "eco: $name leaves region [$group getName]"
    }
}
join_regions_in_place
pull_into_reach
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $::max_displacement

# slew once more where the legalizer carried a new cell far from where repair
# put it, since no row was free nearer
if {$::eco_slew_again} {
    estimate_parasitics -placement
    repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
    detailed_placement -max_displacement $::max_displacement
}
check_reach
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
    }
}

# a region member that repair made too large for its strip stays beside it
set released 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set inside 0
    foreach boundary [[$group getRegion] getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
            set inside 1
        }
    }
    if {!$inside} {
        $group removeInst $inst
        incr released
    }
}
if {$released} {
    puts "eco: $released cells placed beside their region"
}
check_placement -verbose

# wires of every net whose pins changed or moved are drawn again
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
# Metal1 beside the macros: nets with Metal1 nearer than the kit's wide-line
# spacing to a macro edge are routed again, beside blockage strips that hold
# them off the edge's last track
set crowded [macro_metal1_crowded $block]
report_macro_metal1 $crowded
puts "eco: [dict size $crowded] nets with Metal1 nearer than $::macro_metal1_space um to a macro before the edits"
foreach name [dict keys $crowded] {
    dict set changed $name [$block findNet $name]
}
set strips [add_macro_metal1_strips $block]

foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

release_port_nets
repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
check_placement -verbose
filler_placement $::fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::out/reports/eco_drc.rpt -droute_end_iter $::route_iterations -verbose 0
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}
set crowded [macro_metal1_crowded $block]
report_macro_metal1 $crowded
if {[dict size $crowded]} {
    error "eco: [dict size $crowded] nets keep Metal1 nearer than $::macro_metal1_space um to a macro"
}
puts "eco: [llength $strips] Metal1 strips beside the macros taken out; no Metal1 wire nearer than $::macro_metal1_space um to a macro"
check_antennas -report_file $::out/reports/antenna.rpt
check_wiring

save_checkpoint 6_final
write_def $::out/6_final.def
write_verilog -remove_cells $::fill_cells $::out/6_final.v

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
report_stage 6_final
