source [file join [file dirname [info script]] common.tcl]

read_corners {slow fast typ}
read_db $::out/6_final.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, fill left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set spare_area 0.0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match $::spare_prefix* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr spares [$master getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set spare_count [tcl::mathop::+ {*}[dict values $spares]]
set spare_summary [join [lmap {master count} $spares { format "%d %s" $count $master }] ", "]

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set measured_utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
set measured_aspect [expr {$core_width / $core_height}]

set lines [list \
    [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area] \
    [format "spares %d cells, area %.0f um2 (%s)" $spare_count $spare_area $spare_summary] \
    [format "core %.2f x %.2f um, die %.2f x %.2f um, die area %.0f um2" $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]] \
    [format "utilization %.2f%%, aspect %.3f to 1" $measured_utilization $measured_aspect]]

# clock insertion delay and skew at the registers, and the macros' lead on them,
# by corner at extracted parasitics
proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "measure: no rising clock at [get_full_name $pin]"
    }
    return $late
}
foreach clock {clk pclk} {
    set register_pins {}
    set macro_pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            if {[get_property $pin lib_pin_name] in $::sram_clock_pins} {
                lappend macro_pins $pin
            }
        } else {
            lappend register_pins $pin
        }
    }
    foreach corner {slow fast} {
        set timed [lsort -real -index 0 [lmap pin $register_pins { list [late_arrival $pin $corner] [get_full_name $pin] }]]
        set arrivals [lmap entry $timed { lindex $entry 0 }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "%s at %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f, earliest %s, latest %s" \
            $clock $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
            [lindex $timed 0 1] [lindex $timed end 1]]
        if {[llength $macro_pins]} {
            set leads [lsort -real [lmap pin $macro_pins { expr {$mean - [late_arrival $pin $corner]} }]]
            append line [format ", %d macro clock pins %.3f to %.3f ns ahead of the mean" [llength $leads] [lindex $leads 0] [lindex $leads end]]
        }
        lappend lines $line
    }
}

# each macro's lead on the registers' mean, and its worst read and write paths at slow
proc worst_slack {corner args} {
    with_output_to_variable text [list report_checks -path_delay max -scene $corner -digits 4 {*}$args]
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "measure: no path $args"
    }
    return $slack
}
set register_mean {}
foreach corner {slow fast} {
    set arrivals [lmap pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        late_arrival $pin $corner
    }]
    dict set register_mean $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
    set name [$inst getName]
    set leads {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $::sram_clock_pins && [$iterm getNet] ne "NULL"} {
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            lappend leads [format "%s %.3f ns at slow, %.3f at fast" [[$iterm getMTerm] getName] \
                [expr {[dict get $register_mean slow] - [late_arrival $pin slow]}] [expr {[dict get $register_mean fast] - [late_arrival $pin fast]}]]
        }
    }
    lappend lines [format "%s: %s ahead; read paths %+.3f ns, write paths %+.3f ns at slow" $name [join $leads ", "] \
        [worst_slack slow -from [get_cells $name]] [worst_slack slow -to [get_cells $name]]]
}

# registers behind clock gates against the others: each register's clock
# traced back through the tree's buffers to a gate or the root
proc clock_gate_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
            return $driver
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    error "measure: no end to the clock tree above [[$iterm getInst] getName]"
}
set gated_pins {}
set ungated_pins {}
set gate_members {}
set gate_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set gate [clock_gate_of [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$gate eq ""} {
        lappend ungated_pins $pin
    } else {
        lappend gated_pins $pin
        dict lappend gate_members [$gate getName] $inst
        dict lappend gate_pins [$gate getName] $pin
    }
}
foreach corner {slow fast} {
    set summary {}
    foreach {kind pins} [list gated $gated_pins ungated $ungated_pins] {
        set arrivals [lsort -real [lmap pin $pins { late_arrival $pin $corner }]]
        if {![llength $arrivals]} {
            continue
        }
        dict set summary $kind [list [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    }
    if {[dict exists $summary gated]} {
        lassign [dict get $summary gated] gated_min gated_max gated_mean gated_count
        lassign [dict get $summary ungated] ungated_min ungated_max ungated_mean ungated_count
        lappend lines [format "clk at %s: %d gated registers %.3f to %.3f ns, mean %.3f; %d ungated %.3f to %.3f ns, mean %.3f; gated mean %+.3f ns on the ungated, skew over both %.3f" \
            $corner $gated_count $gated_min $gated_max $gated_mean $ungated_count $ungated_min $ungated_max $ungated_mean \
            [expr {$gated_mean - $ungated_mean}] [expr {max($gated_max, $ungated_max) - min($gated_min, $ungated_min)}]]
    }
}
# each gate's distance to the centre of its registers
if {[dict size $gate_members]} {
    set distances {}
    dict for {name members} $gate_members {
        lassign {0.0 0.0} sum_x sum_y
        foreach member $members {
            lassign [$member getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [[$block findInst $name] getLocation] x y
        lappend distances [list [expr {(abs($x - $sum_x / [llength $members]) + abs($y - $sum_y / [llength $members])) / $dbu}] $name [llength $members]]
    }
    set distances [lsort -real -decreasing -index 0 $distances]
    # each gate's clock pin against its registers' mean arrival at slow, and
    # the enables' setup at the gates (the gating check)
    set gate_cells [get_cells * -filter "ref_name == $::clock_gate_cell"]
    set gate_clock {}
    foreach pin [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"] {
        dict set gate_clock [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
    }
    set leads {}
    dict for {name pins} $gate_pins {
        set arrivals [lmap pin $pins { late_arrival $pin slow }]
        set key [string map {\\ {}} $name]
        if {![dict exists $gate_clock $key]} {
            error "measure: no clock pin of the gate $name"
        }
        lappend leads [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [late_arrival [dict get $gate_clock $key] slow]}]
    }
    set leads [lsort -real $leads]
    lappend lines [format "clock gates at slow: clock pin %.3f to %.3f ns ahead of its registers' mean, mean %.3f; enable setup at the gates %+.3f ns" \
        [lindex $leads 0] [lindex $leads end] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
        [worst_slack slow -to [get_pins -of_objects $gate_cells -filter "lib_pin_name == GATE"]]]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $distances { lindex $entry 0 }]] / [llength $distances]}]
    lassign [lindex $distances 0] worst worst_gate worst_count
    lappend lines [format "clock gates: %d with %d registers behind them; distance to their registers' centre mean %.1f um, worst %.1f um at %s (%d registers)" \
        [llength $distances] [llength $gated_pins] $mean $worst $worst_gate $worst_count]
}

# the five worst setup paths between clk registers at slow, with their clocks
with_output_to_variable text {report_checks -path_delay max -scene slow -group_path_count 5 -from [all_registers -clock clk] -to [all_registers -clock clk] -format full -digits 3}
set found 0
foreach block_text [regexp -all -inline {Startpoint:.*?slack \((?:MET|VIOLATED)\)} $text] {
    if {![regexp {Startpoint: (\S+)} $block_text -> start] || ![regexp {Endpoint: (\S+)} $block_text -> end] || ![regexp {([-0-9.]+)\s+slack} $block_text -> slack]} {
        error "measure: a setup path without start, end or slack"
    }
    set clocks [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $block_text]
    if {[llength $clocks] != 4} {
        error "measure: setup path $start to $end without launch and capture clocks"
    }
    lappend lines [format "setup path %+.3f ns at slow: %s launched at %.3f ns, %s captured at %.3f ns" $slack $start [lindex $clocks 1] $end [lindex $clocks 3]]
    incr found
}
if {!$found} {
    error "measure: no setup path between clk registers"
}

# clock pin slew at typical, worst register first; clock gates' clock pins too
set slews {}
set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set gate_cells [get_cells -quiet * -filter "ref_name == $::clock_gate_cell"]
if {[llength $gate_cells]} {
    set clock_pins [concat $clock_pins [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"]]
}
foreach pin $clock_pins {
    with_output_to_variable text [list report_slews -scene typ -digits 4 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "measure: no slew at [get_full_name $pin]"
    }
    lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst_slew worst_pin
set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $worst_pin]] -filter "direction == output"]]]
lappend lines [format "clock pin slew at typical: %.1f ps at %s, driven by %s (%s)" [expr {1000 * $worst_slew}] $worst_pin $driver [get_property [get_cells $driver] ref_name]]

set report [open $::out/reports/measure.rpt w]
foreach line $lines {
    puts "measure: $line"
    puts $report $line
}
close $report

# targets: the frozen outline, its utilization and 1.6 to 1
set row_site [[lindex [$block getRows] 0] getSite]
set frozen_width [expr {$::core_sites * double([$row_site getWidth]) / $dbu}]
set frozen_height [expr {$::core_rows * double([$row_site getHeight]) / $dbu}]
set failures {}
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
    lappend failures [format "core %.2f x %.2f um is not the frozen %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
}
# groups for reach come past the grid's, a set number of them in the 106 MHz outlines
set group_cells [expr {[llength $::spare_cells] / 2 + 2}]
if {$::spare_reach eq "" && $spare_count != $::spare_groups * $group_cells} {
    lappend failures [format "%d spare cells, not %d groups of %d" $spare_count $::spare_groups $group_cells]
} elseif {$::spare_reach_groups ne "" && $spare_count != ($::spare_groups + $::spare_reach_groups) * $group_cells} {
    lappend failures [format "%d spare cells, not %d groups of %d" $spare_count [expr {$::spare_groups + $::spare_reach_groups}] $group_cells]
} elseif {$::spare_reach ne "" && ($spare_count % $group_cells || $spare_count < $::spare_groups * $group_cells)} {
    lappend failures [format "%d spare cells, not %d or more groups of %d" $spare_count $::spare_groups $group_cells]
}
# the grade's netlist and constraints are its own in the base outline's
# die, so its utilization is reported and held to no target
if {$::variant ne "g125" && abs($measured_utilization - 100.0 * $::utilization) > $::utilization_tolerance} {
    lappend failures [format "utilization %.2f%% is not within %.1f of %.0f%%" $measured_utilization $::utilization_tolerance [expr {100.0 * $::utilization}]]
}
# the reduced outline gives up its east strip and keeps no aspect of its own
if {$::aspect ne "" && abs($measured_aspect - $::aspect) > $::aspect_tolerance} {
    lappend failures [format "aspect %.3f is not within %.2f of %.1f" $measured_aspect $::aspect_tolerance $::aspect]
}
if {[llength $failures]} {
    error "measure: [join $failures {; }]"
}
if {$::variant eq "g125"} {
    puts "measure: outline and aspect meet their targets; utilization reported only"
} else {
    puts "measure: outline, utilization and aspect meet their targets"
}
