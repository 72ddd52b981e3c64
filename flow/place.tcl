source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn

set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
check_constraints 4_place

# gaps between the channel regions kept for the clock tree
# the tree's trunk gathers at the bank's centre, in the 20 um gaps between
# the west and east channel regions, walled in by the regions and the macros;
# logic placed there left the tree builder no room, and its legalizer pushed
# trunk buffers and registers 730 to 820 um away (trials r27c and r27f). The
# 106 MHz outlines keep these gaps free of cells until the tree is built;
# the tree step removes the blockages
if {$::tree_gap_reserve} {
    set gaps [region_gaps]
    foreach gap $gaps {
        odb::dbBlockage_create [ord::get_db_block] {*}$gap
    }
    puts "place: [llength $gaps] gaps between channel regions kept free for the clock tree"
}

# global placement
# the timer sees no slew on a tie's net, so buffers that the placer's repair
# puts there would stay over the grade's transition limit; the ties are
# spread over their loads afterwards instead
set tie_nets {}
if {$::hold_tie_nets} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
                    [$iterm getNet] setDoNotTouch 1
                    lappend tie_nets [$iterm getNet]
                }
            }
        }
    }
}
global_placement -timing_driven -density $::place_density -random_seed $::place_seed
foreach net $tie_nets {
    $net setDoNotTouch 0
}

# scan enable buffers above the leaves at the centre of their loads
# the timer sees no edge on the case-held scan enable, so the placer leaves
# these buffers where the nets pull them, in a trial of the grade 1,600 um
# from loads that the channels' regions had taken in; level by level from the
# leaves up, each goes to its loads' centre and the legalizer settles it,
# all but the top
if {$::enable_tree_centre} {
    set levels {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^scan_en_buffer_(\d+)_\d+$} [$inst getName] -> depth] && $depth > 0} {
            dict lappend levels $depth $inst
        }
    }
    # the top buffer stays where the placer put it, between the port and its
    # loads, since the port's own net stays as the tree left it
    set moved 0
    foreach depth [lrange [lsort -integer [dict keys $levels]] 0 end-1] {
        foreach inst [dict get $levels $depth] {
            lassign {0 0 0} sum_x sum_y count
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            incr moved
        }
    }
    puts "place: $moved scan enable buffers moved to their loads' centre"
}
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

# electrical repair, the scan enable tree's upper levels included
repair_enable_tree
repair_design

# setup repair on placement wires
# wires that cross the bank are long, and repair_design alone leaves them on weak drivers;
# no repair rebuilds logic, so that both outlines keep one netlist but for sizes and buffers
repair_timing -setup -setup_margin $::place_setup_margin -skip_pin_swap

# buffers that serve only a region join it before legalizing
join_regions_in_place
absorb_all_regions

# spare cells
# each group stands at a point of a regular grid, in one row, clear of the
# macros' halos and of the placement regions; the reduced outline searches
# the pitch nearest the base outline's that gives the same number of groups
set db [ord::get_db]
set halo [expr {round($::macro_halo * $dbu)}]
set spare_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set spare_width [expr {2 * [[$db findMaster $::spare_tie] getWidth]}]
foreach {kind master} $::spare_cells {
    incr spare_width [[$db findMaster $master] getWidth]
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# group places for a pitch, row by row from the south-west corner
proc spare_places {pitch} {
    upvar #0 core core dbu dbu row_height row_height site_width site_width spare_width width spare_keepouts keepouts row_spans spans
    set step [expr {round($pitch * $dbu)}]
    set columns [expr {[$core dx] / $step}]
    set rows [expr {[$core dy] / $step}]
    set x_offset [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
    set y_offset [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $step) / 2}]
    set places {}
    for {set j 0} {$j < $rows} {incr j} {
        set y [expr {[$core yMin] + (($y_offset + $j * $step - [$core yMin]) / $row_height) * $row_height}]
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {[$core xMin] + (($x_offset + $i * $step - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
            set clear 1
            foreach box $keepouts {
                lassign $box x0 y0 x1 y1
                if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0} {
                    set clear 0
                    break
                }
            }
            set orient ""
            if {$clear && [dict exists $spans $y]} {
                foreach span [dict get $spans $y] {
                    lassign $span x0 x1 row_orient
                    if {$x >= $x0 && $x + $width <= $x1} {
                        set orient $row_orient
                    }
                }
            }
            if {$orient ne ""} {
                lappend places [list $x $y $orient]
            }
        }
    }
    return $places
}

set group_pitch ""
set tries [expr {round($::spare_pitch * $::spare_pitch_search / 0.1)}]
for {set try 0} {$try <= $tries && $group_pitch eq ""} {incr try} {
    foreach pitch [lsort -unique [list [expr {$::spare_pitch - 0.1 * $try}] [expr {$::spare_pitch + 0.1 * $try}]]] {
        if {[llength [spare_places $pitch]] == $::spare_groups} {
            set group_pitch $pitch
            break
        }
    }
}
if {$group_pitch eq ""} {
    error "spares: no pitch within [expr {round(100 * $::spare_pitch_search)}]% of $::spare_pitch um gives $::spare_groups groups"
}

# inputs on two ties, the flop held in reset on the register clock
proc spare_group {group x y orient} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "%s%03d" $::spare_prefix $group]
    set cells {}
    set ties {}
    foreach tie {0 1} {
        set inst [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie$tie]
        set net [odb::dbNet_create $block ${prefix}_low$tie]
        [$inst findITerm L_LO] connect $net
        lappend ties $net
        dict set cells tie$tie $inst
    }
    foreach {kind master} $::spare_cells {
        dict set cells $kind [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    }
    foreach {kind pins} {inv {A} buf {A} nand2 {A B} nor2 {A B} mux2 {A0 A1}} {
        foreach pin $pins {
            [[dict get $cells $kind] findITerm $pin] connect [lindex $ties 0]
        }
    }
    foreach {kind pins} {mux2 {S} xor2 {A B} flop {D SCD SCE RESET_B}} {
        foreach pin $pins {
            [[dict get $cells $kind] findITerm $pin] connect [lindex $ties 1]
        }
    }
    [[dict get $cells flop] findITerm CLK] connect [$block findNet clk]
    foreach net $ties {
        $net setDoNotTouch 1
    }
    set insts {}
    foreach kind {tie0 inv buf nand2 nor2 mux2 xor2 tie1 flop} {
        set inst [dict get $cells $kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        incr x [[$inst getMaster] getWidth]
        lappend insts $inst
    }
    return $insts
}
set group 0
foreach place [spare_places $group_pitch] {
    lassign $place x y orient
    spare_group $group $x $y $orient
    incr group
}
puts [format "spares: %d groups at a pitch of %.1f um" $group $group_pitch]

global_connect

# legal placement
detailed_placement -max_displacement $::max_displacement
check_placement -verbose

# groups where the grid reaches no cell
# the grid stands clear of the bank, so in the grade a group goes where legal
# standard cells lie farther than the reach from every group: in the west band,
# in the channels' strips, as a member of the strip's region where the region
# has room, and beside the macros; each new group takes the legal place that
# brings the most such cells within the aim, starting from the farthest cell,
# and the cells are legalized again around the new groups
proc group_centre {insts} {
    lassign {0 0} sum_x sum_y
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
if {$::spare_reach ne ""} {
    set reach [expr {round($::spare_reach * $dbu)}]
    set aim [expr {round($::spare_reach_aim * $dbu)}]
    set bin [expr {round(20.0 * $dbu)}]
    set cell_count [llength $::spare_cells]
    set group_cells [expr {$cell_count / 2 + 2}]
    set centres {}
    set spare_boxes {}
    foreach inst [$block getInsts] {
        if {[regexp "^${::spare_prefix}(\\d+)_" [$inst getName]]} {
            dict lappend spare_members [lindex [split [$inst getName] _] 1] $inst
        }
    }
    dict for {number insts} $spare_members {
        lappend centres [group_centre $insts]
        set box [[lindex $insts 0] getBBox]
        set last [[lindex $insts end] getBBox]
        lappend spare_boxes [list [$box xMin] [$box yMin] [$last xMax] [$last yMax]]
    }
    proc nearest_distance {x y} {
        upvar #0 centres centres
        set best ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        return $best
    }

    # free area of each region, members counted
    set region_free {}
    set region_boxes {}
    foreach group_object [$block getGroups] {
        set region [$group_object getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set area 0.0
        foreach box [$region getBoundaries] {
            set area [expr {$area + double([$box dx]) * [$box dy]}]
            lappend region_boxes [list $group_object [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach inst [$group_object getInsts] {
            set master [$inst getMaster]
            set area [expr {$area - double([$master getWidth]) * [$master getHeight]}]
        }
        dict set region_free [$group_object getName] $area
    }
    set group_area [expr {double($spare_width) * $row_height}]

    # cells beyond the aim, in bins
    set far_bins {}
    set far_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match $::spare_prefix* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [nearest_distance $x $y]
        if {$distance > $reach} {
            dict lappend far_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $distance]
            incr far_count
        }
    }
    puts "spares: $far_count cells farther than $::spare_reach um from a group"

    # legal places: clear of the macros' halos and of groups, in a row, and
    # either outside every region or inside one box of a region
    set macro_keepouts [lrange $spare_keepouts 0 [expr {[llength $spare_keepouts] - [llength [$block getRegions]] - 1}]]
    set step_x [expr {round($::spare_reach_step * $dbu / $site_width) * $site_width}]
    set places {}
    dict for {row_y spans} $row_spans {
        if {(($row_y - [$core yMin]) / $row_height) % $::spare_reach_row_step} {
            continue
        }
        foreach span $spans {
            lassign $span x0 x1 orient
            for {set x $x0} {$x + $spare_width <= $x1} {incr x $step_x} {
                set clear 1
                foreach box [concat $macro_keepouts $spare_boxes] {
                    lassign $box bx0 by0 bx1 by1
                    if {$x < $bx1 && $x + $spare_width > $bx0 && $row_y < $by1 && $row_y + $row_height > $by0} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set member ""
                foreach entry $region_boxes {
                    lassign $entry group_object bx0 by0 bx1 by1
                    if {$x < $bx1 && $x + $spare_width > $bx0 && $row_y < $by1 && $row_y + $row_height > $by0} {
                        if {$x >= $bx0 && $x + $spare_width <= $bx1 && $row_y >= $by0 && $row_y + $row_height <= $by1} {
                            set member $group_object
                        } else {
                            set clear 0
                        }
                        break
                    }
                }
                if {$clear} {
                    lappend places [list $x $row_y $orient $member]
                }
            }
        }
    }

    # free row area beyond the reach counts too, at points every sample step
    # along every few rows, since the clock tree and repair later put cells
    # where placement left none (four repair buffers up to 233 um from a
    # group in a trial of the grade)
    set sample [expr {round($::spare_reach_sample * $dbu)}]
    set area_points 0
    dict for {row_y spans} $row_spans {
        if {(($row_y - [$core yMin]) / $row_height) % $::spare_reach_row_step} {
            continue
        }
        foreach span $spans {
            lassign $span x0 x1 orient
            for {set x $x0} {$x < $x1} {incr x $sample} {
                set clear 1
                foreach box $macro_keepouts {
                    lassign $box bx0 by0 bx1 by1
                    if {$x >= $bx0 && $x < $bx1 && $row_y >= $by0 && $row_y < $by1} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set distance [nearest_distance $x $row_y]
                if {$distance > $reach} {
                    dict lappend far_bins [list [expr {$x / $bin}] [expr {$row_y / $bin}]] [list $x $row_y $distance]
                    incr area_points
                }
            }
        }
    }
    puts "spares: $area_points points of free row area farther than $::spare_reach um from a group"

    # a group at a legal place, a member of the place's region if it has one
    proc add_reach_group {x y orient member} {
        global group group_area region_free centres spare_boxes places far_bins spare_width row_height reach
        set insts [spare_group $group $x $y $orient]
        if {$member ne ""} {
            foreach inst $insts {
                $member addInst $inst
            }
            dict set region_free [$member getName] [expr {[dict get $region_free [$member getName]] - $group_area}]
        }
        set centre [group_centre $insts]
        lappend centres $centre
        lappend spare_boxes [list $x $y [expr {$x + $spare_width}] [expr {$y + $row_height}]]
        set places [lmap place $places {
            lassign $place px py
            if {$py == $y && $px < $x + $spare_width && $px + $spare_width > $x} {
                continue
            }
            set place
        }]
        dict for {key points} $far_bins {
            set rest {}
            foreach point $points {
                lassign $point px py distance
                set distance [expr {min($distance, abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1]))}]
                if {$distance > $reach} {
                    lappend rest [list $px $py $distance]
                }
            }
            if {[llength $rest]} {
                dict set far_bins $key $rest
            } else {
                dict unset far_bins $key
            }
        }
        incr group
    }

    # greedy cover from the farthest cell
    set added 0
    set uncovered {}
    while {[dict size $far_bins]} {
        set farthest ""
        dict for {key points} $far_bins {
            foreach point $points {
                if {$farthest eq "" || [lindex $point 2] > [lindex $farthest 2]} {
                    set farthest $point
                }
            }
        }
        lassign $farthest fx fy
        set best ""
        set span [expr {$aim / $bin + 2}]
        foreach place $places {
            lassign $place x y orient member
            set cx [expr {$x + $spare_width / 2}]
            if {abs($cx - $fx) + abs($y - $fy) > $aim} {
                continue
            }
            if {$member ne "" && [dict get $region_free [$member getName]] < $::spare_region_room * $group_area} {
                continue
            }
            set covered 0
            for {set bx [expr {$cx / $bin - $span}]} {$bx <= $cx / $bin + $span} {incr bx} {
                for {set by [expr {$y / $bin - $span}]} {$by <= $y / $bin + $span} {incr by} {
                    if {![dict exists $far_bins [list $bx $by]]} {
                        continue
                    }
                    foreach point [dict get $far_bins [list $bx $by]] {
                        if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $y) <= $aim} {
                            incr covered
                        }
                    }
                }
            }
            if {$best eq "" || $covered > [lindex $best 0]} {
                set best [list $covered $place]
            }
        }
        if {$best eq ""} {
            lappend uncovered $farthest
            set key [list [expr {$fx / $bin}] [expr {$fy / $bin}]]
            set rest [lsearch -all -inline -not -exact [dict get $far_bins $key] $farthest]
            if {[llength $rest]} {
                dict set far_bins $key $rest
            } else {
                dict unset far_bins $key
            }
            continue
        }
        lassign [lindex $best 1] x y orient member
        add_reach_group $x $y $orient $member
        puts [format "spares: group %d at (%.1f, %.1f) um%s, %d cells and points brought within the aim" [expr {$group - 1}] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$member eq "" ? "" : " in [$member getName]"}] [lindex $best 0]]
        incr added
    }

    # the 106 MHz outlines carry the same groups under the same names
    if {$::spare_reach_groups ne ""} {
        if {$added > $::spare_reach_groups || [llength $uncovered]} {
            error "spares: this outline needs $added groups for reach and leaves [llength $uncovered] cells or points uncovered, against $::spare_reach_groups groups set"
        }
        while {$added < $::spare_reach_groups} {
            set best ""
            foreach place $places {
                lassign $place x y orient member
                if {$member ne "" && [dict get $region_free [$member getName]] < $::spare_region_room * $group_area} {
                    continue
                }
                set distance [nearest_distance [expr {$x + $spare_width / 2}] $y]
                if {$best eq "" || $distance > [lindex $best 0]} {
                    set best [list $distance $place]
                }
            }
            if {$best eq ""} {
                error "spares: no free place for group $group"
            }
            lassign [lindex $best 1] x y orient member
            add_reach_group $x $y $orient $member
            puts [format "spares: group %d at (%.1f, %.1f) um%s, the free place farthest from a group (%.1f um)" [expr {$group - 1}] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$member eq "" ? "" : " in [$member getName]"}] [expr {double([lindex $best 0]) / $dbu}]]
            incr added
        }
    }
    puts "spares: $added groups added for reach, [llength $uncovered] cells or points left with no place within the aim"
    global_connect
    detailed_placement -max_displacement $::max_displacement
    check_placement -verbose
    foreach point [lrange $uncovered 0 19] {
        puts [format "spares: no place within the aim of (%.1f, %.1f) um, %.1f um from a group" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}] [expr {double([lindex $point 2]) / $dbu}]]
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 4_place
save_checkpoint 4_place
write_def $::out/4_place.def
write_verilog $::out/4_place.v
