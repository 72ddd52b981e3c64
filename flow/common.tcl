source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::threads

# a macro's view by corner
# the kit's views, which equal the platform's but for the read data's load
# limit, written there as "6.4e-14" and read by the timer as 6.4e-14 pF
proc macro_lib {macro corner} {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
    return $::kit/sg13g2_sram/lib/${macro}_$suffix.lib
}

proc read_libraries {} {
    read_liberty $::slow_lib
    foreach macro $::macros {
        read_liberty [macro_lib $macro slow]
    }
}

# slow for setup, fast for hold, typical for clock slew
proc read_corners {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ::${corner}_lib]
        foreach macro $::macros {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
}

# an sdc query that matches nothing stops the flow
proc read_timing {} {
    set queries {get_ports get_pins get_cells get_nets}
    foreach query $queries {
        rename ::$query ::flow_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_QUERY {*}$args]
            if {"-quiet" ni $args && "-of_objects" ni $args} {
                foreach pattern [lindex $args end] {
                    if {![llength [::flow_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
                        error "sdc: QUERY $pattern matches nothing"
                    }
                }
            }
            return $found
        }]
    }
    if {$::port_reference_corner ne ""} {
        rename ::source ::flow_source
        proc ::source {args} {
            set result [uplevel 1 [list ::flow_source {*}$args]]
            if {[string match */signoff/sdc.tcl [lindex $args end]] && [info commands ::clock_arrival::all_sinks] eq ""} {
                rename ::clock_arrival::sinks ::clock_arrival::all_sinks
                proc ::clock_arrival::sinks {clock} {
                    set found [::clock_arrival::all_sinks $clock]
                    if {[dict exists $found $::port_reference_corner]} {
                        return [dict create $::port_reference_corner [dict get $found $::port_reference_corner]]
                    }
                    return $found
                }
            }
            return $result
        }
    }
    try {
        read_sdc $::sdc
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::flow_$query ::$query
        }
        if {$::port_reference_corner ne ""} {
            rename ::source {}
            rename ::flow_source ::source
            if {[info commands ::clock_arrival::all_sinks] ne ""} {
                rename ::clock_arrival::sinks {}
                rename ::clock_arrival::all_sinks ::clock_arrival::sinks
            }
        }
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    foreach {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# port nets stay as buffer_ports made them while repair runs, and are
# released for antenna repair, which leaves a held net as it is
proc port_nets {} {
    set nets {}
    foreach port [get_ports -quiet * -filter "direction != inout"] {
        if {[get_name $port] ni {clk pclk}} {
            lappend nets {*}[get_nets -quiet -of_objects $port]
        }
    }
    return $nets
}

# hold in scan shift: the flow times the functional mode, where no scan input
# is selected, and in the grade scan links from ungated into gated registers
# are bare wires that a clock gate's delay can overtake, so the grade repairs
# hold once more with the scan enable held on
proc repair_shift_hold {margin} {
    if {!$::shift_hold_repair} {
        return
    }
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports scan_en]
}

# the scan enable is held by case analysis, so the timer sees no edge on its
# tree and repair passes over it, while sign-off times it from the port; in
# the grade the tree's top nets cross the die (0.85 ns at slow in a trial),
# so repair runs once more with the scan enable free and the tree's upper
# levels open to it, at placement and again in the ECO at extracted
# parasitics; the leaves and the level above them stay as built, since
# repair had shrunk a leaf to sg13g2_buf_2 1,000 um from its loads
proc repair_enable_tree {} {
    if {!$::enable_tree_repair} {
        return
    }
    set tree_objects {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^scan_en_buffer_(\d+)_\d+$} [$inst getName] -> depth] && $depth >= $::enable_tree_repair_depth} {
            lappend tree_objects $inst [[$inst findITerm X] getNet]
        }
    }
    foreach object $tree_objects {
        $object setDoNotTouch 0
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
    set_case_analysis 0 [get_ports scan_en]
    foreach object $tree_objects {
        $object setDoNotTouch 1
    }
}

proc hold_port_nets {} {
    set_dont_touch [port_nets]
}

proc release_port_nets {} {
    unset_dont_touch [port_nets]
}

proc load_checkpoint {name} {
    read_libraries
    read_db $::out/$name.odb
    read_timing
}

proc save_checkpoint {name} {
    write_db $::out/$name.odb
}

# unclocked registers and unconstrained endpoints stop the flow
proc check_constraints {name} {
    set report $::out/reports/$name.constraints.rpt
    check_setup -verbose -no_clock -unconstrained_endpoints -loops > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {[string trim $text] ne ""} {
        error "constraints: see $report"
    }
}

proc report_stage {name} {
    set report $::out/reports/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
    report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_wns -digits 3
    report_tns -digits 3
    report_design_area
}

# members of the floorplan's placement regions, by instance name
proc assign_regions {} {
    set block [ord::get_db_block]
    foreach {name patterns} $::region_members {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            error "regions: no region $name in the floorplan"
        }
        set group [odb::dbGroup_create $region $name]
        set count 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                                if {[regexp -- $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr count
                    break
                }
            }
        }
                if {$count == 0} {
            error "regions: nothing matches the members of $name"
        }
        set logic [absorb_private_logic $group]
        puts "regions: $count registers and $logic gates in $name"
    }
}

# the legalizer keeps every cell that is not a member out of a region, so the
# gates and clock buffers whose outputs feed only a region's members, or the
# pins of its macro, join it too

# repair buffers that lie in a region's box join it, so that a net crossing a
# channel keeps its repeaters where repair put them instead of at the mouths
proc join_regions_in_place {} {
    if {!$::repair_cells_join_regions} {
        return
    }
    set block [ord::get_db_block]
    set boxes {}
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} {
            continue
        }
        foreach boundary [[$group getRegion] getBoundaries] {
            lappend boxes [list $group [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined repair cells join the region they lie in"
}

proc absorb_all_regions {} {
    foreach group [[ord::get_db_block] getGroups] {
        absorb_private_logic $group
    }
}
proc absorb_private_logic {group} {
    set block [ord::get_db_block]
    set macros {}
    if {[dict exists $::region_macros [$group getName]]} {
        lappend macros [$block findInst [dict get $::region_macros [$group getName]]]
    }
    set added 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [concat [$group getInsts] $macros] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} {
                        continue
                    }
                    set driver [$source getInst]
                    if {[private_gate $driver $group]} {
                        $group addInst $driver
                        incr added
                        set changed 1
                    }
                }
            }
        }
    }
    return $added
}

proc private_gate {inst group} {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [regexp {_(s?df|dl)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set sink [$load getInst]
            if {[[$sink getMaster] isBlock]} {
                continue
            }
            if {[$load isInputSignal] && [$sink getGroup] ne $group} {
                return 0
            }
        }
    }
    # a placed data buffer fed from far outside the region stays where repair
    # put it, since in the region it would leave the long wire on its driver
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$inst isPlaced]} {
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set reach [expr {round($::absorb_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
        foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [[$source getInst] isPlaced]} {
                set pin [$source getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach || $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} {
                    return 0
                }
            }
        }
    }
    return 1
}

# spare reach after the last repair
# repair after the reach groups were placed can put a cell where no group
# reaches it: in trial r27d a repair buffer of the base outline's tree step
# stood 204.2 um from the nearest group. In the ECO such a cell moves
# straight toward the nearest group's centre until it lies this many um
# inside the reach, and the legalizer places it there; a cell that then
# still lies beyond the reach stops the stage
proc spare_group_centres {} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> number]} {
            dict lappend members $number $inst
        }
    }
    set centres {}
    dict for {number insts} $members {
        lassign {0 0} sum_x sum_y
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    return $centres
}

proc cells_beyond_reach {} {
    set block [ord::get_db_block]
    set reach [expr {round($::spare_reach * [$block getDbUnitsPerMicron])}]
    set centres [spare_group_centres]
    if {![llength $centres]} {
        error "reach: no spare groups"
    }
    set far {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [string match $::spare_prefix* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        if {[lindex $best 0] > $reach} {
            lappend far [list $inst {*}$best]
        }
    }
    return $far
}

proc pull_into_reach {} {
    if {$::spare_reach_pull eq ""} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [expr {round(($::spare_reach - $::spare_reach_pull) * $dbu)}]
    foreach entry [cells_beyond_reach] {
        lassign $entry inst distance cx cy
        lassign [$inst getLocation] x y
        set move [expr {$distance - $target}]
        set step_x [expr {min($move, abs($cx - $x))}]
        set step_y [expr {$move - $step_x}]
        set new_x [expr {$x + ($cx > $x ? $step_x : -$step_x)}]
        set new_y [expr {$y + ($cy > $y ? $step_y : -$step_y)}]
        $inst setLocation $new_x $new_y
        puts [format "reach: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um from a group before" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] [expr {double($distance) / $dbu}]]
    }
}

proc check_reach {} {
    if {$::spare_reach_pull eq ""} {
        return
    }
    set far [cells_beyond_reach]
    foreach entry [lrange $far 0 9] {
        lassign $entry inst distance
        puts [format "reach: %s %.1f um from every group" [$inst getName] [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    }
    if {[llength $far]} {
        error "reach: [llength $far] cells farther than $::spare_reach um from every spare group"
    }
    puts "reach: every cell within $::spare_reach um of a spare group"
}

# gaps between the west and east channel regions of a band: where two boxes of
# regions share their rows and stand at most two column gaps apart
proc region_gaps {} {
    set block [ord::get_db_block]
    set limit [expr {round(2 * $::column_gap * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set gaps {}
    foreach west $boxes {
        lassign $west wx0 wy0 wx1 wy1
        foreach east $boxes {
            lassign $east ex0 ey0 ex1 ey1
            if {$ey0 == $wy0 && $ey1 == $wy1 && $ex0 > $wx1 && $ex0 - $wx1 <= $limit} {
                lappend gaps [list $wx1 $wy0 $ex0 $wy1]
            }
        }
    }
    return [lsort -unique $gaps]
}
