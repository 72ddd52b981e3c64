source [file join [file dirname [info script]] settings.tcl]

read_lef $::tech_lef
read_lef $::cell_lef
foreach macro $::macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
}
read_def $::out/4_place.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# frame buffer channels, from the bank's macros
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "congestion: no macro $name"
    }
    $inst getBBox
}
set west [[macro_box u_fb0.u_sram] xMin]
set east [[macro_box u_fb1.u_sram] xMax]
set channels [list \
    south [list $west [[macro_box u_fb0.u_sram] yMax] $east [[macro_box u_fb2.u_sram] yMin]] \
    middle [list $west [[macro_box u_fb4.u_sram] yMax] $east [[macro_box u_fb6.u_sram] yMin]] \
    north [list $west [[macro_box u_fb8.u_sram] yMax] $east [expr {[[macro_box u_fb8.u_sram] yMax] + round($::channel * $dbu)}]]]

# edges over the router's adjusted capacity, from the global route's report
set report [open [flow_env FLOW_CONGESTION $::out/reports/congestion_first.rpt]]
set text [read $report]
close $report
set edges [regexp -all -inline {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
set counted [regexp -all {violation type:} $text]
if {[llength $edges] / 8 != $counted} {
    error "congestion: read [expr {[llength $edges] / 8}] of $counted entries"
}
set in_channel {}
set tracks 0
set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
set marker_size [expr {round(25.0 * $dbu)}]
foreach {match capacity usage over x0 y0 x1 y1} $edges {
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    incr tracks $over
    dict for {name box} $channels {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            dict incr in_channel $name $over
        }
    }
    odb::dbObstruction_create $block $marker_layer [expr {$x - $marker_size}] [expr {$y - $marker_size}] [expr {$x + $marker_size}] [expr {$y + $marker_size}]
}
puts [format "congestion: %d gcell edges over the adjusted capacity by %d tracks" $counted $tracks]
foreach name {south middle north} {
    set over [expr {[dict exists $in_channel $name] ? [dict get $in_channel $name] : 0}]
    puts [format "congestion: channel %s, %d tracks over" $name $over]
}

# markers on topmetal2, which the design leaves empty, over the macro outlines
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::congestion_picture_width {*}$hidden [flow_env FLOW_PICTURE runs/congestion.png]
