# Metal1 beside the macros: the signal nets that have a Metal1 wire or via
# shape closer than ::macro_metal1_space to a macro's outline.
#
# Sourced by the eco, which routes such nets again beside blockage strips and
# fails if any is left. Run alone as a layout step (make macro-metal1), it
# checks the routed database 6_final.odb of FLOW_OUT and fails on any such
# net.

if {![info exists ::macro_metal1_space]} {
    source [file join [file dirname [info script]] settings.tcl]
}

proc macro_outlines {block} {
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $outlines
}

# the Metal1 boxes of a wire, vias' Metal1 enclosures included
proc wire_metal1_boxes {wire layer} {
    set boxes {}
    set it [odb::dbWireShapeItr]
    $it begin $wire
    set shape [odb::dbShape]
    while {[$it next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {[$shape getTechLayer] eq $layer} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# dict: net name -> list of {macro xmin ymin xmax ymax} in um, one per box too near
proc macro_metal1_crowded {block} {
    set layer [[ord::get_db_tech] findLayer Metal1]
    set space [expr {round($::macro_metal1_space * [$block getDbUnitsPerMicron])}]
    set outlines [macro_outlines $block]
    if {![llength $outlines]} {
        error "macro_metal1: no macro in the block"
    }
    set crowded {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach box [wire_metal1_boxes $wire $layer] {
            lassign $box bx0 by0 bx1 by1
            foreach outline $outlines {
                lassign $outline name x0 y0 x1 y1
                if {$bx1 > $x0 - $space && $bx0 < $x1 + $space && $by1 > $y0 - $space && $by0 < $y1 + $space} {
                    dict lappend crowded [$net getName] [list $name {*}[lmap v $box { expr {$v / 1000.0} }]]
                }
            }
        }
    }
    return $crowded
}

# blockage strips of the keep-out width on Metal1 along each macro's four edges
proc add_macro_metal1_strips {block} {
    set layer [[ord::get_db_tech] findLayer Metal1]
    set keep [expr {round($::macro_metal1_keepout * [$block getDbUnitsPerMicron])}]
    set strips {}
    foreach outline [macro_outlines $block] {
        lassign $outline name x0 y0 x1 y1
        foreach {sx0 sy0 sx1 sy1} [list \
            [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] $y0 \
            [expr {$x0 - $keep}] $y1 [expr {$x1 + $keep}] [expr {$y1 + $keep}] \
            [expr {$x0 - $keep}] $y0 $x0 $y1 \
            $x1 $y0 [expr {$x1 + $keep}] $y1] {
            lappend strips [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1]
        }
    }
    return $strips
}

proc report_macro_metal1 {crowded} {
    dict for {net boxes} $crowded {
        puts "macro_metal1: $net: [llength $boxes] Metal1 boxes nearer than $::macro_metal1_space um to a macro, first [lindex $boxes 0]"
    }
}

if {![info exists ::macro_metal1_sourced]} {
    read_db $::env(FLOW_OUT)/6_final.odb
    set crowded [macro_metal1_crowded [ord::get_db_block]]
    report_macro_metal1 $crowded
    if {[dict size $crowded]} {
        error "macro_metal1: [dict size $crowded] nets have Metal1 nearer than $::macro_metal1_space um to a macro"
    }
    puts "macro_metal1: PASS, no Metal1 wire nearer than $::macro_metal1_space um to a macro"
}
