source [file join [file dirname [info script]] common.tcl]

read_db $::out/6_final.odb

# the kit's cell and sram layouts go in unchanged
set layouts [list $::kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $::macros {
    lappend layouts $::kit/sg13g2_sram/gds/$macro.gds
}
write_gds -tech $::platform/sg13g2.lyt -cells $layouts -allow_empty $::gds_empty_cells $::out/6_final.gds
