source [file join [file dirname [info script]] common.tcl]

read_db $::out/6_final.odb

# the routed design with the kit's cell layouts; the srams are left as empty
# cells here and added by flow/merge_srams.py, each with its shipped cell tree,
# since a stream of several sram files into one library adds the content of
# their same-named subcells together
set masters [join $::macros |]
write_gds -tech $::platform/sg13g2.lyt \
    -cells [list $::kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds] \
    -allow_empty "^($masters)\$" $::out/6_final_cells.gds
