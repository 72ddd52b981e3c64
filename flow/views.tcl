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
