source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $::out/4_place.odb
read_timing

set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# sram clock pins leave the clock net, so that the registers alone set the tree's balance
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $::sram_clock_pins && [$iterm getNet] ne "NULL"} {
            dict lappend sram_clocks [$inst getName] $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# the gaps between the channel regions, kept free at placement, open for the tree
if {$::tree_gap_reserve} {
    set opened 0
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
    puts "cts: $opened gaps between channel regions opened for the tree"
}

# register trees
estimate_parasitics -placement
set placed_registers {}
foreach inst [$block getInsts] {
    if {[regexp {_(s?df|dl)} [[$inst getMaster] getName]]} {
        dict set placed_registers [$inst getName] [$inst getLocation]
    }
}
clock_tree_synthesis -buf_list $::clock_cells -root_buf $::clock_root_cell -sink_clustering_size $::clock_cluster -max_skew $::clock_max_skew

# delay chains of the tree beside the buffer they feed
# the tree builder pads an early branch with a chain of buffers that each
# drive one buffer; its legalizer can split such a chain between the west
# band and the gap between the channel regions, and in a trial of the reduced
# outline (r27g) two 800 um hops on one chain made the west channel's
# registers 1.2 ns later than the earliest; each buffer of a chain stands
# beside the buffer at the chain's foot, and the legalizer settles them
if {$::tree_chain_together} {
    set chained {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_cells || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $::clock_cells} {
            dict set chained [$inst getName] [[[lindex $loads 0] getInst] getName]
        }
    }
    set moved 0
    dict for {name next} $chained {
        set foot $next
        set hops 0
        while {[dict exists $chained $foot] && $hops < 64} {
            set foot [dict get $chained $foot]
            incr hops
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        lassign [[$block findInst $foot] getLocation] foot_x foot_y
        if {$x != $foot_x || $y != $foot_y} {
            $inst setLocation $foot_x $foot_y
            incr moved
        }
    }
    if {$moved} {
        detailed_placement -max_displacement $::max_displacement
    }
    puts "cts: $moved buffers of delay chains beside the buffer at their foot"
}

# registers that the tree builder pushed far from their placed site
# the tree's trunk buffers gather in the gap between the west and east channel
# regions, walled in by the regions and the macros, and push a register placed
# there out of it: in a trial of the reduced outline two registers landed 753
# and 806 um away, where one leaf could no longer reach them (209 ps of clock
# pin slew at typical); such a register goes back to its placed site as a
# member of the nearest region, whose rows beside the gap have room
if {$::leaf_split_distance ne ""} {
    set reach [expr {round($::leaf_split_distance * [$block getDbUnitsPerMicron])}]
    set returned 0
    dict for {name location} $placed_registers {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        lassign $location placed_x placed_y
        if {abs($x - $placed_x) + abs($y - $placed_y) > $reach} {
            puts [format "cts: %s moved %.1f um by the tree builder, back to its placed site" $name \
                [expr {(abs($x - $placed_x) + abs($y - $placed_y)) / double([$block getDbUnitsPerMicron])}]]
            $inst setLocation $placed_x $placed_y
            if {[$inst getGroup] eq "NULL"} {
                set nearest ""
                foreach group [$block getGroups] {
                    if {[$group getRegion] eq "NULL"} {
                        continue
                    }
                    foreach boundary [[$group getRegion] getBoundaries] {
                        set gap [expr {max(0, [$boundary xMin] - $placed_x, $placed_x - [$boundary xMax]) + max(0, [$boundary yMin] - $placed_y, $placed_y - [$boundary yMax])}]
                        if {$gap <= $reach && ($nearest eq "" || $gap < [lindex $nearest 1])} {
                            set nearest [list $group $gap]
                        }
                    }
                }
                if {$nearest ne ""} {
                    [lindex $nearest 0] addInst $inst
                    puts "cts: $name joins [[lindex $nearest 0] getName]"
                }
            }
            incr returned
        }
    }
    if {$returned} {
        detailed_placement -max_displacement $::max_displacement
        foreach name [dict keys $placed_registers] {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            lassign [dict get $placed_registers $name] placed_x placed_y
            if {abs($x - $placed_x) + abs($y - $placed_y) > $reach} {
                error "cts: $name stays [expr {(abs($x - $placed_x) + abs($y - $placed_y)) / double([$block getDbUnitsPerMicron])}] um from its placed site"
            }
        }
    }
    puts "cts: $returned registers back at their placed site"
}

# a clock of a few registers can be left without a tree
foreach clock {clk pclk} {
    set net [$block findNet $clock]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::clock_cells} {
            incr direct
        }
    }
    if {$direct} {
        puts "cts: $clock drives $direct pins without a tree"
        insert_buffer -buffer_cell $::clock_root_cell -net $clock -buffer_name ${clock}_root_buffer -net_name ${clock}_root
    }
}

# leaf buffers of the channel registers
# the channels are covered by regions that keep other cells out, so a leaf
# whose registers mostly lie in one region joins it at their centre;
# otherwise it stays outside, east of the bank, up to 800 um from them
set joined 0
set split_leaves 0
set split_leaves_of {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[regexp {_(s?df|dl)} [[$inst getMaster] getName]]} {
            lappend sinks $inst
        } else {
            set sinks {}
            break
        }
    }
    if {$driver eq "" || ![llength $sinks] || [[$driver getMaster] getName] ni $::clock_cells || [$driver getGroup] ne "NULL"} {
        continue
    }
    set members {}
    foreach sink $sinks {
        if {[$sink getGroup] ne "NULL"} {
            dict lappend members [[$sink getGroup] getName] $sink
        }
    }
    set best ""
    dict for {name insts} $members {
        if {$best eq "" || [llength $insts] > [llength [dict get $members $best]]} {
            set best $name
        }
    }
    if {$best eq "" || 2 * [llength [dict get $members $best]] < [llength $sinks]} {
        continue
    }
    lassign {0 0} sum_x sum_y
    foreach sink [dict get $members $best] {
        lassign [$sink getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [dict get $members $best]]
    [$block findGroup $best] addInst $driver
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $driver setLocation $x $y
    incr joined

    # registers far from the region get a leaf of their own on the same parent
    if {$::leaf_split_distance eq ""} {
        continue
    }
    set reach [expr {round($::leaf_split_distance * [$block getDbUnitsPerMicron])}]
    set far {}
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        if {([$sink getGroup] eq "NULL" || [[$sink getGroup] getName] ne $best) && abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
            lappend far $sink
        }
    }
    if {![llength $far]} {
        continue
    }
    set parent [[$driver findITerm A] getNet]
    # the parent keeps the fanout limit: once it is full, far registers join
    # an earlier split leaf of the same parent that has room, or stay
    set parent_loads 0
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
            incr parent_loads
        }
    }
    set split ""
    if {$parent_loads >= $::clock_cluster} {
        foreach candidate [expr {[dict exists $split_leaves_of [$parent getName]] ? [dict get $split_leaves_of [$parent getName]] : {}}] {
            set candidate_net [[$candidate findITerm X] getNet]
            if {[llength [$candidate_net getITerms]] - 1 + [llength $far] <= $::clock_cluster} {
                set split $candidate
                set split_net $candidate_net
                break
            }
        }
        if {$split eq ""} {
            puts "cts: [llength $far] far registers stay on [$driver getName], whose parent is full"
            continue
        }
    } else {
        set split [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        set split_net [odb::dbNet_create $block [$net getName]_split]
        $split_net setSigType CLOCK
        [$split findITerm A] connect $parent
        [$split findITerm X] connect $split_net
        dict lappend split_leaves_of [$parent getName] $split
    }
    foreach sink $far {
        foreach iterm [$sink getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getId] == [$net getId]} {
                set clock_pin $iterm
            }
        }
        $clock_pin disconnect
        $clock_pin connect $split_net
    }
    # the split leaf stands at the centre of all its registers
    lassign {0 0 0} far_x far_y far_count
    foreach iterm [$split_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr far_x $sink_x
            incr far_y $sink_y
            incr far_count
        }
    }
    $split setLocation [expr {$far_x / $far_count}] [expr {$far_y / $far_count}]
    $split setPlacementStatus PLACED
    incr split_leaves
}
puts "cts: $joined leaf buffers join the region of their registers, $split_leaves split off a leaf for far registers"

# port budgets follow the tree
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# clock arrival at a pin, late edge, by corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock at $pin"
    }
    return $late
}

# registers' mean clock arrival, by corner
proc register_arrival {} {
    set mean {}
    foreach corner {slow fast} {
        dict set mean $corner [mean_clock_arrival clk $corner]
    }
    return $mean
}

# the buffer and its output net take different names, since a netlist
# reader refuses a cell named as a net
proc new_buffer {master name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sram clock branch
# each macro gets a buffer beside its clock pin, and groups of up to eight such buffers share one
# driver on the clock root; the macros so take the clock well ahead of the register leaves
set sram_pins {}
set branch {}
dict for {name pins} $sram_clocks {
    set root [lindex $pins 1]
    set buffer [new_buffer $::sram_clock_cell ${name}_clock [pin_center [lindex $pins 0]]]
    foreach {iterm old} $pins {
        $iterm connect [[$buffer findITerm X] getNet]
        lappend sram_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict lappend branch [$root getName] $buffer
}
set roots {}
dict for {root buffers} $branch {
    set ordered [lsort -integer -index 1 [lsort -integer -index 0 [lmap buffer $buffers { list {*}[$buffer getLocation] $buffer }]]]
    set groups [expr {([llength $ordered] + $::clock_cluster - 1) / $::clock_cluster}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        lassign {0 0} sum_x sum_y
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set driver [new_buffer $::clock_root_cell ${root}_sram_$group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
        foreach member $members {
            [[lindex $member 2] findITerm A] connect [[$driver findITerm X] getNet]
        }
        [$driver findITerm A] connect [[ord::get_db_block] findNet $root]
        lappend buffers $driver
    }
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }
    dict set roots $root [[ord::get_db_block] findNet $root]
}

# the register trees start behind delay cells on their trunk until every macro has its lead at both corners
set trunk_cells 0
while 1 {
    estimate_parasitics -placement
    set mean [register_arrival]
    set leads {}
    set short 0
    foreach pin $sram_pins {
        foreach corner {slow fast} {
            set lead [expr {[dict get $mean $corner] - [arrival $pin $corner]}]
            dict set leads $pin $corner $lead
            if {$lead < [dict get $::sram_clock_lead $corner]} {
                incr short
            }
        }
    }
    if {!$short || $trunk_cells == $::clock_trunk_limit} {
        break
    }
    dict for {name trunk} $roots {
        set loads [lmap iterm [$trunk getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} {
                continue
            }
            set iterm
        }]
        set cell [new_buffer $::clock_trunk_cell ${name}_trunk_$trunk_cells [[[lindex $loads 0] getInst] getLocation]]
        set net [[$cell findITerm X] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$cell findITerm A] connect $trunk
        $cell setDoNotTouch 1
        dict set roots $name $net
    }
    incr trunk_cells
}
puts "cts: $trunk_cells delay cells on each register trunk"
foreach pin $sram_pins {
    set lead [dict get $leads $pin]
    puts [format "cts: %s %.3f ns ahead at slow, %.3f ns at fast" $pin [dict get $lead slow] [dict get $lead fast]]
}

# clock port buffer
# the port's net runs to the root buffer and the sram branch drivers, too far
# for the port's driver to meet the grade's transition limit
if {$::clock_port_buffer ne ""} {
    set port_net [$block findNet clk]
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set width [[[ord::get_db] findMaster $::clock_port_buffer] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
    set port_buffer [new_buffer $::clock_port_buffer clk_port [list $x $y]]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect [[$port_buffer findITerm X] getNet]
            $inst setDoNotTouch $held
        }
    }
    [$port_buffer findITerm A] connect $port_net
    $port_buffer setDoNotTouch 1
    [[$port_buffer findITerm X] getNet] setDoNotTouch 1
}

# clock drivers under the transition limit
# the tree builder sizes for skew, and the leaves moved into the regions
# lengthen their input nets, so a driver whose net is slow is sized up
if {$::clock_slew_limit ne ""} {
    set target [expr {$::clock_slew_limit * (1.0 - $::electrical_margin / 100.0)}]
    set resized 0
    for {set round 0} {$round < [llength $::clock_cells]} {incr round} {
        estimate_parasitics -placement
        set slow {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver ""
            set worst 0.0
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[$iterm isInputSignal]} {
                    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
                }
            }
            if {$driver ne "" && $worst > $target} {
                lappend slow $driver
            }
        }
        set changed 0
        foreach driver $slow {
            set index [lsearch $::clock_cells [[$driver getMaster] getName]]
            if {$index >= 0 && $index < [llength $::clock_cells] - 1} {
                $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_cells [expr {$index + 1}]]]
                incr changed
            }
        }
        puts "cts: [llength $slow] clock nets over [format %.3f $target] ns, $changed drivers sized up"
        incr resized $changed
        if {!$changed} {
            break
        }
    }
}

# timing repair on the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $::hold_margin
repair_shift_hold $::hold_margin

join_regions_in_place
absorb_all_regions
detailed_placement -max_displacement $::max_displacement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3
report_stage 5_cts
save_checkpoint 5_cts
