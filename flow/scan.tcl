source [file join [file dirname [info script]] common.tcl]

load_checkpoint 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc new_inst {master name} {
    odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name
}

# swap every flop for its scan twin
# the kit's replacement crashes once the grid exists and swapMaster refuses the extra pins,
# so each flop is rebuilt under its own name
set twin_of [dict create {*}$::scan_twins]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twin_of $master]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [new_inst [dict get $twin_of $master] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    lappend flops $twin
}
puts "scan: [llength $flops] flops swapped"

assign_regions

# clock domain of each flop, traced back through gates and buffers to a port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}
set domain {}
foreach flop $flops {
    dict lappend domain [clock_port [[$flop findITerm CLK] getNet]] $flop
}
foreach port [dict keys $domain] {
    if {$port ni {clk pclk}} {
        error "scan: [llength [dict get $domain $port]] flops are clocked from '$port'"
    }
}

# first placement, only to order the chains
global_placement -density $::place_density -random_seed $::place_seed -skip_io

# snake order over bands of the core
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 40}]
proc snake_point {x y} {
    upvar #0 band_height band_height core core
    set band [expr {($y - [$core yMin]) / $band_height}]
    if {$band % 2} {
        set x [expr {-$x}]
    }
    list $band $x
}

# a region's flops follow one another, so that a chain enters and leaves each
# region once and its wires stay out of the channels
proc snake_key {inst} {
    lassign [$inst getLocation] x y
    set own [snake_point $x $y]
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return [list {*}$own 0 0]
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set center [snake_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    list {*}$center {*}$own
}
proc snake_sort {insts} {
    set keyed [lmap inst $insts { list {*}[snake_key $inst] $inst }]
    foreach index {3 2 1 0} {
        set keyed [lsort -integer -index $index $keyed]
    }
    lmap item $keyed { lindex $item 4 }
}
set core_flops [snake_sort [dict get $domain clk]]
set apb_flops {}
set apb_chain 0
if {[dict exists $domain pclk]} {
    set apb_flops [snake_sort [dict get $domain pclk]]
}

# chain lengths within one flop of each other
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set lengths {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend lengths [expr {$total / $::scan_chains + ($chain < $total % $::scan_chains)}]
}

# the pclk segment sits inside the chain that passes nearest to it, with a lockup latch
# at each end, so that the scan ports stay on clk
set chains {}
set next 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == 0} {
        set length [expr {$length - [llength $apb_flops]}]
    }
    lappend chains [lrange $core_flops $next [expr {$next + $length - 1}]]
    incr next $length
}
if {[llength $apb_flops]} {
    lassign {0 0} sum_x sum_y
    foreach flop $apb_flops {
        lassign [$flop getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $apb_flops]}]
    set center_y [expr {$sum_y / [llength $apb_flops]}]
    set best ""
    foreach chain {0 1 2 3 4 5 6 7} {
        set members [lindex $chains $chain]
        for {set index 1} {$index < [llength $members] - 1} {incr index} {
            lassign [[lindex $members $index] getLocation] x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$best eq "" || $distance < $best} {
                lassign [list $distance $chain $index] best apb_chain apb_index
            }
        }
    }

    # the chain that takes the segment gives its surplus to chain 0
    set taker [lindex $chains $apb_chain]
    if {$apb_chain != 0} {
        set surplus [llength $apb_flops]
        set moved [lrange $taker end-[expr {$surplus - 1}] end]
        set taker [lrange $taker 0 end-$surplus]
        lset chains 0 [concat [lindex $chains 0] $moved]
        set apb_index [expr {min($apb_index, [llength $taker] - 1)}]
    }
    lset chains $apb_chain [concat [lrange $taker 0 [expr {$apb_index - 1}]] $apb_flops [lrange $taker $apb_index end]]
}

# no chain ends on a synchronizer's first stage
proc is_first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set chains [lmap members $chains {
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [is_first_stage [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        incr last -1
    }
    set members
}]

# nor before a lockup latch: a first stage followed by a flop of another
# domain goes before the nearest earlier flop of its own domain that is no
# first stage, so that a flop of its own clock follows it
proc domain_of {flop} {
    clock_port [[$flop findITerm CLK] getNet]
}
set chains [lmap members $chains {
    for {set round 0} {$round < [llength $members]} {incr round} {
        set moved 0
        for {set index 0} {$index < [llength $members]} {incr index} {
            set flop [lindex $members $index]
            if {![is_first_stage $flop]} {
                continue
            }
            set next [lindex $members [expr {$index + 1}]]
            if {$next ne "" && [domain_of $next] eq [domain_of $flop]} {
                continue
            }
            for {set before [expr {$index - 1}]} {$before >= 0} {incr before -1} {
                set other [lindex $members $before]
                if {[domain_of $other] eq [domain_of $flop] && ![is_first_stage $other]} {
                    break
                }
            }
            if {$before < 0} {
                error "scan: no place in its chain for the first stage [$flop getName]"
            }
            set members [linsert [lreplace $members $index $index] $before $flop]
            set moved 1
            puts "scan: first stage [$flop getName] moved before [[lindex $members [expr {$before + 1}]] getName]"
            break
        }
        if {!$moved} {
            break
        }
    }
    set members
}]

# a reduced outline keeps the base outline's chains, flop for flop
if {$::scan_order ne ""} {
    set file [open $::scan_order]
    set chains [lrepeat $::scan_chains {}]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] chain name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan: no flop $name of the scan order"
        }
        lset chains $chain [concat [lindex $chains $chain] [list $inst]]
    }
    close $file
    if {[llength [concat {*}$chains]] != [llength $flops]} {
        error "scan: the scan order holds [llength [concat {*}$chains]] of [llength $flops] flops"
    }
}
set file [open $::out/reports/scan_order.tsv w]
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    foreach flop [lindex $chains $chain] {
        puts $file "$chain\t[$flop getName]"
    }
}
close $file

# stitch
set lockups 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set input_buffer [new_inst sg13g2_buf_2 scan_in_buffer_$chain]
    [$input_buffer findITerm A] connect $head_net
    set previous [net_of [$input_buffer findITerm X]]
    $input_buffer setDoNotTouch 1
    set previous_clock ""
    foreach flop $members {
        set clock [[$flop findITerm CLK] getNet]
        if {$previous_clock ne "" && [clock_port $clock] ne [clock_port $previous_clock]} {
            # lockup latch, open while the launching clock is low, so the next domain captures a stable bit
            set latch [new_inst $::lockup_cell scan_lockup_$lockups]
            set tie [new_inst sg13g2_tiehi scan_lockup_tie_$lockups]
            set tie_net [net_of [$tie findITerm L_HI]]
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $previous_clock
            set previous [net_of [$latch findITerm Q]]
            incr lockups
        }
        [$flop findITerm SCD] connect $previous
        set previous [net_of [$flop findITerm Q]]
        set previous_clock $clock
    }

    # scan_out leaves through the port buffer that synthesis tied off
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [driver_of $port_net]
    if {$buffer eq "NULL"} {
        error "scan: scan_out\[$chain\] has no driver"
    }
    set buffer_input [[$buffer getInst] findITerm A]
    set constant [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {[llength [$constant getITerms]] == 1} {
        set tie [[driver_of $constant] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
    puts "scan: chain $chain has [llength $members] flops"
}

# scan enable tree, fanout 8, grouped by place
set enable_port [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set pending [list $enable_port]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach flop $flops {
    lappend sinks [$flop findITerm SCE]
}
# clock gates that synthesis inserted have their test enable tied off
set gate_enables 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
        set iterm [$inst findITerm SCE]
        if {$iterm ni $sinks} {
            lappend sinks $iterm
            incr gate_enables
        }
    }
}
set left_nets {}
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
        if {[$iterm getNet] ni $left_nets} {
            lappend left_nets [$iterm getNet]
        }
        $iterm disconnect
    }
}
# a tie cell left without a load goes
foreach net $left_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [driver_of $net]
    if {!$loads && ![llength [$net getBTerms]] && $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}
puts "scan: $gate_enables clock gates take the scan enable as test enable"
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
# the placement region of a pin's cell; a tree buffer takes its loads' region
# while all of them share one
set buffer_region {}
proc pin_region {iterm} {
    set inst [$iterm getInst]
    if {[$inst getGroup] ne "NULL"} {
        return [[$inst getGroup] getName]
    }
    if {[dict exists $::buffer_region [$inst getName]]} {
        return [dict get $::buffer_region [$inst getName]]
    }
    return ""
}
# order of the tree's pins where its groups keep to regions: a pin of a
# region, or a buffer that serves one, sorts at the region's centre and then
# by its region's rank, so that each region's pins follow one another at
# every level, also where two regions share a centre, as a channel's strips do
proc tree_key {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set own [snake_point $x $y]
    set region [pin_region $iterm]
    if {$region eq ""} {
        return [list {*}$own 0 0 0]
    }
    set box [lindex [[[ord::get_db_block] findRegion $region] getBoundaries] 0]
    set center [snake_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    list {*}$center [expr {[lsearch -exact $::region_names $region] + 1}] {*}$own
}
set region_names [lsort [lmap group [$block getGroups] { $group getName }]]
proc pin_distance {a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set level $sinks
set depth 0
set tree {}
while {[llength $level] > 1} {
    if {$::enable_tree_span eq ""} {
        set keyed [lmap iterm $level { list {*}[snake_key [$iterm getInst]] $iterm }]
        foreach index {3 2 1 0} {
            set keyed [lsort -integer -index $index $keyed]
        }
        set ordered [lmap item $keyed { lindex $item 4 }]
    } else {
        set keyed [lmap iterm $level { list {*}[tree_key $iterm] $iterm }]
        foreach index {4 3 2 1 0} {
            set keyed [lsort -integer -index $index $keyed]
        }
        set ordered [lmap item $keyed { lindex $item 5 }]
    }
    # groups of eight in snake order; where a span is set, a group also ends
    # before a pin that lies farther than the span from its first one, so that
    # no group joins the west band to the east side across the bank, or that
    # lies in another placement region, so that each buffer serves one region
    # and joins it; where that would leave a level as wide as the one below,
    # as at the top of the tree, the span is dropped
    foreach span [list $::enable_tree_span ""] {
        set groups {}
        set group {}
        foreach iterm $ordered {
            if {[llength $group] == 8 || ([llength $group] && $span ne "" && ([pin_distance [lindex $group 0] $iterm] > $span
                    || [pin_region [lindex $group 0]] ne [pin_region $iterm]))} {
                lappend groups $group
                set group {}
            }
            lappend group $iterm
        }
        lappend groups $group
        if {[llength $groups] < [llength $ordered]} {
            break
        }
    }
    set next {}
    foreach group $groups {
        set cell [lindex $::enable_tree_cells [expr {min($depth, [llength $::enable_tree_cells] - 1)}]]
        set buffer [new_inst $cell scan_en_buffer_${depth}_[llength $next]]
        set net [odb::dbNet_create $block scan_en_${depth}_[llength $next]]
        [$buffer findITerm X] connect $net
        lassign {0 0} sum_x sum_y
        foreach iterm $group {
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set regions [lsort -unique [lmap iterm $group { pin_region $iterm }]]
        dict set buffer_region [$buffer getName] [expr {[llength $regions] == 1 ? [lindex $regions 0] : ""}]
        lappend tree $buffer $net
        lappend next [$buffer findITerm A]
    }
    set level $next
    incr depth
}
[lindex $level 0] connect $enable_port

# the tree is built for the scan enable's own fanout, and later repairs would undo it
foreach object $tree {
    $object setDoNotTouch 1
}
puts "scan: scan_en drives [llength $sinks] pins through $depth levels"

# scan enable buffers and ties that serve only a region join it
foreach group [[ord::get_db_block] getGroups] {
    puts "regions: [absorb_private_logic $group] more gates in [$group getName]"
}

save_checkpoint 2_scan
