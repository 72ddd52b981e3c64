source [file join [file dirname [info script]] common.tcl]

read_lef $::tech_lef
read_lef $::cell_lef
foreach macro $::macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
}
read_libraries
read_verilog $::netlist
link_design $::design
read_timing

# frozen outline, and the utilization that it gives the netlist
# flops count at their scan twin's area, since the swap follows the floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twin_of [dict create {*}$::scan_twins]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin_of [$master getName]]} {
        set master [$db findMaster [dict get $twin_of [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [$db getLibs] {
    if {[$lib findSite $::site] ne "NULL"} {
        set core_site [$lib findSite $::site]
    }
}
set site_width [expr {double([$core_site getWidth]) / $dbu}]
set row_height [expr {double([$core_site getHeight]) / $dbu}]
set sites $::core_sites
set rows $::core_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, %.1f%% before scan and repair" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the die starts at the origin, and the core's corner on the site and row grid
set core_x [expr {ceil($::core_margin / $site_width - 1e-6) * $site_width}]
set core_y [expr {ceil($::core_margin / $row_height - 1e-6) * $row_height}]
set die_width [expr {2 * $core_x + $core_width}]
set die_height [expr {$core_y + $core_height + $::core_margin}]
initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks
# the platform's pitches miss the cell grid, so metal1 to metal5 share one
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $::track_pitch_x -y_pitch $::track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

# macros by instance
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sram [$inst getName] $inst
    }
}
foreach name {u_fb0 u_fb1 u_fb2 u_fb3 u_fb4 u_fb5 u_fb6 u_fb7 u_fb8 u_fb9 u_profile u_context u_cwbuf} {
    if {![dict exists $sram $name.u_sram]} {
        error "floorplan: no macro $name.u_sram in the netlist"
    }
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size [dict get $sram u_fb0.u_sram]] fb_width fb_height
lassign [macro_size [dict get $sram u_profile.u_sram]] profile_width profile_height
lassign [macro_size [dict get $sram u_context.u_sram]] context_width context_height
lassign [macro_size [dict get $sram u_cwbuf.u_sram]] cwbuf_width cwbuf_height

# frame buffer bank
# two columns of five in the west half; pins face across three channels:
# fb0-fb3 on the south channel, fb4-fb7 on the middle one, fb8-fb9 on the north one
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set column_west [expr {$core_x + $::west_band + $::macro_halo}]
set column_east [expr {$column_west + $fb_width + $::column_gap}]
set bank_east [expr {$column_east + $fb_width}]
set row_y {}
set y [expr {$core_y + $::macro_halo}]
lappend row_y $y
set y [expr {$y + $fb_height + $::channel}]
lappend row_y $y
set y [expr {$y + $fb_height + $::back_gap}]
lappend row_y $y
set y [expr {$y + $fb_height + $::channel}]
lappend row_y $y
set y [expr {$y + $fb_height + $::back_gap}]
lappend row_y $y
set bank_north [expr {$y + $fb_height + $::channel}]
if {$bank_north > $core_y + $core_height - $::macro_halo} {
    error "floorplan: the frame buffer bank needs [format %.1f [expr {$bank_north - $core_y}]] um of core height"
}
set row_orient {MX R0 MX R0 MX}
foreach row {0 1 2 3 4} {
    set y [lindex $row_y $row]
    set orient [lindex $row_orient $row]
    place_macro -macro_name u_fb[expr {2 * $row}].u_sram -location [list $column_west $y] -orientation $orient
    place_macro -macro_name u_fb[expr {2 * $row + 1}].u_sram -location [list $column_east $y] -orientation $orient
}

# profile table and context store on the north edge, pins facing south
set north_y [expr {$core_y + $core_height - $::macro_halo}]
# in the reduced outline both move west as far as the context store needs,
# with room for place_macro's snap to the pin tracks
set profile_x [expr {$bank_east + $::logic_gap + 2 * $::macro_halo}]
set north_end [expr {$core_x + $core_width - $::macro_halo}]
set profile_x [expr {min($profile_x, $north_end - $context_width - $::column_gap - $profile_width - $::macro_snap)}]
set context_x [expr {$profile_x + $profile_width + $::column_gap}]
place_macro -macro_name u_profile.u_sram -location [list $profile_x [expr {$north_y - $profile_height}]] -orientation R0
place_macro -macro_name u_context.u_sram -location [list $context_x [expr {$north_y - $context_height}]] -orientation R0

# codeword buffer in the south-east corner, pins facing north
set cwbuf_x [expr {$core_x + $core_width - $::macro_halo - $cwbuf_width - 1.0}]
place_macro -macro_name u_cwbuf.u_sram -location [list $cwbuf_x [expr {$core_y + $::macro_halo}]] -orientation MX

foreach inst [dict values $sram] {
    $inst setPlacementStatus FIRM
    lassign [list [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x_max y_max
    if {$x_max > round(($core_x + $core_width - $::macro_halo) * $dbu) || $y_max > round(($core_y + $core_height - $::macro_halo) * $dbu)} {
        error "floorplan: [$inst getName] leaves the core"
    }
}
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo

# placement regions
# members are named after the scan swap, which rebuilds the flops
proc add_region {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
}

foreach row {0 1 2 3 4} {
    set y [lindex $row_y $row]
    if {[lindex $row_orient $row] eq "MX"} {
        set y0 [expr {$y + $fb_height + $::macro_halo}]
    } else {
        set y0 [expr {$y - $::macro_halo - $::pin_strip}]
    }
    set y1 [expr {$y0 + $::pin_strip}]
    add_region buffer[expr {2 * $row}] $column_west $y0 [expr {$column_west + $fb_width}] $y1
    add_region buffer[expr {2 * $row + 1}] $column_east $y0 [expr {$column_east + $fb_width}] $y1
}
foreach group {0 1 2} row {0 2 4} {
    set y0 [expr {[lindex $row_y $row] + $fb_height + $::macro_halo + $::pin_strip}]
    set y1 [expr {$y0 + $::pair_strip}]
    add_region pair${group}_west $column_west $y0 [expr {$column_west + $fb_width}] $y1
    add_region pair${group}_east $column_east $y0 [expr {$column_east + $fb_width}] $y1
}
foreach group {0 1 2} row {0 2 4} {
    set y0 [expr {[lindex $row_y $row] + $fb_height + $::macro_halo}]
    set y1 [expr {$y0 + $::channel - 2 * $::macro_halo}]
    add_region group$group [expr {$bank_east + $::macro_halo}] $y0 [expr {$bank_east + $::macro_halo + $::mouth_width}] $y1
}

# pins
# north and south pins stay west of the strip that the reduced outline gives away
set strip_x [expr {$core_width - $::reduced_strip_sites * $site_width}]
set sym_middle [expr {[lindex $row_y 2] + $fb_height + $::channel / 2.0}]
set sym_from [expr {$sym_middle - $::west_pin_span / 2.0}]
set sym_to [expr {$sym_middle + $::west_pin_span / 2.0}]

# the west input registers' strip against the west edge, beside the pins' span
if {$::west_pin_region} {
    add_region west_pins $core_x $sym_from [expr {$core_x + $::pin_strip}] $sym_to
}
set north_from [expr {$bank_east - 400.0}]
set north_to [expr {$profile_x - $::macro_halo}]
set south_from [expr {$bank_east + $::macro_halo + 20.0}]
set south_to [expr {min($cwbuf_x - $::macro_halo, $core_x + $strip_x) - 5.0}]
set east_from [expr {$core_y + $::macro_halo + $cwbuf_height + 40.0}]
set east_to [expr {$north_y - $profile_height - 40.0}]

set west_pins [concat sym_valid sym_ready sym_i* sym_q* sym_chan* sym_code* sym_si*]
set north_pins [concat pclk presetn apb_* irq desc_*]
set south_pins [concat clk rst_n scan_*]
set east_pins [concat out_*]
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -unique $names]
}
if {$::pin_order eq ""} {
    set_io_pin_constraint -pin_names [port_names $west_pins] -region left:[format %.2f $sym_from]-[format %.2f $sym_to]
    set_io_pin_constraint -pin_names [port_names $north_pins] -region top:[format %.2f $north_from]-[format %.2f $north_to]
    set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:[format %.2f $south_from]-[format %.2f $south_to]
    set_io_pin_constraint -pin_names [port_names $east_pins] -region right:[format %.2f $east_from]-[format %.2f $east_to]
    place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical -min_distance 2 -min_distance_in_tracks
} else {
    # the base outline's pins, east ones moved west with the edge
    set shift [expr {$::east_strip_sites * $site_width}]
    set file [open $::pin_order]
    set placed 0
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line "\t"] edge order name layer x y width height
        if {$edge eq "east"} {
            set x [expr {$x - $shift}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $file
    if {$placed != [llength [port_names *]]} {
        error "floorplan: the pin order places $placed of [llength [port_names *]] ports"
    }
}

report_design_area
save_checkpoint 1_floorplan
write_def $::out/1_floorplan.def
