source [file join [file dirname [info script]] common.tcl]

# one view a session, since a session with several corners loaded gives the
# fast timing model the slow clock-to-output
set view [flow_env FLOW_VIEW lef]
set corner [flow_env FLOW_VIEW_CORNER slow]
set views $::out/views
file mkdir $views

set cell_lib [dict get [list slow $::slow_lib fast $::fast_lib typ $::typ_lib] $corner]
read_liberty $cell_lib
foreach macro $::macros {
    read_liberty [macro_lib $macro $corner]
}
read_db $::out/6_final.odb

# stop on a database of the other outline, since the folder and FLOW_VARIANT
# are set apart and the views carry no outline of their own
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set outline_width [expr {$::core_sites * $site_width}]
if {abs($core_width - $outline_width) > 0.001} {
    error [format "views: the core in %s is %.2f um wide, not the %s outline's %.2f um" $::out $core_width $::variant $outline_width]
}
puts [format "views: %s of the %s outline, core %.2f um wide" $view $::variant $core_width]

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/$::design.lef
    }
    spef {
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        write_spef $views/$::design.spef
    }
    sdc {
        set ::clock_tree_built 1
        read_timing
        write_sdc -no_timestamp $views/$::design.$::env(SIGNOFF_MODE).sdc
    }
    liberty {
        # the constraints' driving cells would count into every arc of the model
        rename ::set_driving_cell {}
        proc ::set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_timing
        set_propagated_clock [all_clocks]
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
        write_timing_model -library_name ${::design}_$corner $views/${::design}_$corner.lib
    }
    default {
        error "views: no view $view"
    }
}
