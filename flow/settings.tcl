proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# inputs and checkpoints
set ::design scdma_fec
set ::netlist [flow_env FLOW_NETLIST build/synth/scdma_fec.v]
set ::sdc [flow_env FLOW_SDC constraints/scdma_fec.sdc]
set ::out [flow_env FLOW_OUT build/layout]
file mkdir $::out $::out/reports

# kit
set ::kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# sign-off reads the open flow platform's technology LEF, whose via rules differ in name
set ::tech_lef $::platform/lef/sg13g2_tech.lef
set ::cell_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# cell timing views as sign-off reads them: the platform's release of the
# library, whose pin capacitances differ from the kit's
set ::slow_lib $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ::fast_lib $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set ::typ_lib $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set ::macros {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set ::threads 4
set ::dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# floorplan
# the outline was frozen at RTL freeze: 7,801 sites by 620 rows give 49% for the
# 4,293,299 um2 of cells and macros of the routed layout r12, at 1.6 to 1
set ::site CoreSite
set ::core_sites 7801
set ::core_rows 620
set ::utilization 0.49
set ::utilization_tolerance 0.5
set ::aspect 1.6
set ::aspect_tolerance 0.01
set ::core_margin 20.16
set ::macro_halo 10.0
set ::channel 100.0
set ::west_band 120.0
set ::west_pin_span 600.0
set ::column_gap 20.16
set ::back_gap 10.08
set ::logic_gap 60.0
set ::macro_snap 10.0
# every outline takes its pins from the pin-order file, written from release
# 1.1's base layout, so that the base outline keeps the pins fixed at RTL
# freeze whatever its netlist (the new netlist of release 1.4 moved 191 of
# them when the pins were placed anew); the reduced outline moves the east
# ones with the edge
set ::pin_order flow/pin_order.tsv
set ::east_strip_sites 0
set ::scan_order ""

# reduced outline: a strip along the east edge goes to the MAC's burst
# assembler, so that the reduced outline's own final layout
# (spares, hold and tree buffers included) and macros fill about 55.25% of
# the rest, inside the 55.0 to 55.5% asked; every pin keeps the base outline's place, the east ones moved with the
# edge, and every scan chain the base outline's order
set ::reduced_strip_sites 879
set ::variant [flow_env FLOW_VARIANT base]
if {$::variant eq "reduced"} {
    set ::east_strip_sites $::reduced_strip_sites
    set ::core_sites [expr {$::core_sites - $::east_strip_sites}]
    set ::utilization 0.55
    set ::aspect ""
    set ::pin_order flow/pin_order.tsv
    set ::scan_order [flow_env FLOW_SCAN_ORDER build/layout/reports/scan_order.tsv]
}

# 125 MHz grade: the base outline's die and floorplan with its own netlist and
# constraints; every pin at the base outline's place, from the pin order with
# no shift, and the west input registers and the symbol ready flop in a strip
# against the west edge beside their pins
set ::west_pin_region 0
if {$::variant eq "g125"} {
    set ::east_strip_sites 0
    set ::pin_order flow/pin_order.tsv
    set ::west_pin_region 1
}

# clock gates: the rtl's and those that synthesis inserts from the
# registers' enables, which the kit's list of unused cells holds back; each
# one's test enable joins the scan enable tree, and hold is repaired in shift
# too, since scan links into gated registers are bare wires
set ::clock_gate_cell sg13g2_slgcp_1
set ::dont_use [lsearch -all -inline -not -exact $::dont_use $::clock_gate_cell]
set ::shift_hold_repair 1

# the grade's transition limit of 0.64 ns reaches nets that the flow's timer
# leaves without a slew, since their driver is a tie or a port held by case
# analysis: tie nets stay out of the placer's buffering, the scan enable tree
# has stronger buffers above its leaves, and the clock port gets a buffer of
# its own; the slew limit also binds the clock tree's own nets. The 106 MHz
# outlines set no such limit and keep their ties as released, since the
# grade's 10,877 added tie cells would take the base outline over 49.5%.
set ::hold_tie_nets [expr {$::variant eq "g125"}]
set ::enable_tree_cells [expr {$::variant eq "g125" ? {sg13g2_buf_8 sg13g2_buf_16} : {sg13g2_buf_4}}]
# a group of the scan enable tree that joined the west band to the east side
# ran 1,750 um across the bank, 0.71 ns of slew at slow in a trial of the
# grade; its groups end where a pin lies farther than this from the first
set ::enable_tree_span 600.0
set ::enable_tree_centre 1
set ::enable_tree_repair 1
set ::enable_tree_repair_depth 2
set ::clock_port_buffer [expr {$::variant eq "g125" ? "sg13g2_buf_16" : ""}]
# the 106 MHz outlines size the tree's drivers up to 0.30 ns of slew less the
# margin: leaves that join their registers' regions lengthen their input
# nets, and in a trial of the reduced outline such nets on sg13g2_buf_2 ran
# at 0.43 ns and made one branch 0.9 ns later than the rest
set ::clock_slew_limit [expr {$::variant eq "g125" ? 0.64 : 0.30}]
set ::repair_cells_join_regions 1
# a leaf that joins its registers' region leaves its other registers on a
# long wire, 142 ps of clock pin slew at typical in a trial of the grade;
# those farther than this from it get a leaf of their own
set ::leaf_split_distance 100.0
# the 106 MHz outlines keep the gaps between the channel regions free of
# cells until the clock tree is built (place.tcl), and set the buffers of
# the tree's delay chains beside the buffer at each chain's foot (cts.tcl);
# the grade, whose routed DEF stays release 1.3's, does neither
set ::tree_gap_reserve [expr {$::variant ne "g125"}]
set ::tree_chain_together [expr {$::variant ne "g125"}]

# the technology LEF gives each cut's resistance, and the database reads a
# tenth of it (2 ohm for Via1 to Via4); sign-off's extraction takes the LEF's
# values, under which a wire across the bank has three times the resistance
# and twice the slew, so every stage sets them before any timing
set ::cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# port budgets count from the register nearest the clock's mean arrival, which
# sign-off picks at each corner on its own; a session with both corners picks
# a compromise that is 0.15 ns early at the fast corner, so hold repair pads
# every input path by that much; the flow picks it at the fast corner
set ::port_reference_corner fast
set ::pin_layer_horizontal Metal3
set ::pin_layer_vertical Metal2

# routing
set ::signal_layers Metal1-Metal5
set ::clock_layers Metal3-Metal5
set ::track_pitch_x 0.48
set ::track_pitch_y 0.42
set ::layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# power grid
set ::rail_width 0.44
set ::top_strap_width 2.2
set ::top_strap_pitch 75.6
set ::top_strap_offset 13.6
set ::macro_strap_width 2.0
set ::macro_strap_pitch 30.0
set ::macro_strap_offset 10.0

# scan
set ::scan_chains 8
set ::scan_balance 0.10
set ::lockup_cell sg13g2_dllrq_1
set ::sync_first_stages {*u_sync_*.meta* u_rst_core.meta* u_rst_apb.meta*}
set ::scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# placement regions, members by regular expression on instance names
# each buffer's input and capture registers sit in a strip against its
# pins, each column's merge register in a strip along the channel's middle,
# and each group's word register at its channel's east mouth; the legalizer
# keeps other cells out of the regions, so the channels stay free for the
# wires that cross them
set ::pin_strip 30.0
set ::absorb_reach 200.0
set ::pair_strip 20.0
set ::mouth_width 120.0
set ::region_members {
    
    buffer0 {{^u_pool\.buffer\\?\[0\\?\]\.}}
    buffer1 {{^u_pool\.buffer\\?\[1\\?\]\.}}
    buffer2 {{^u_pool\.buffer\\?\[2\\?\]\.}}
    buffer3 {{^u_pool\.buffer\\?\[3\\?\]\.}}
    buffer4 {{^u_pool\.buffer\\?\[4\\?\]\.}}
    buffer5 {{^u_pool\.buffer\\?\[5\\?\]\.}}
    buffer6 {{^u_pool\.buffer\\?\[6\\?\]\.}}
    buffer7 {{^u_pool\.buffer\\?\[7\\?\]\.}}
    buffer8 {{^u_pool\.buffer\\?\[8\\?\]\.}}
    buffer9 {{^u_pool\.buffer\\?\[9\\?\]\.}}
        pair0_west {{^u_pool\.pair0_west}}
    pair0_east {{^u_pool\.pair0_east}}
    pair1_west {{^u_pool\.pair1_west}}
    pair1_east {{^u_pool\.pair1_east}}
    pair2_west {{^u_pool\.pair2_west}}
    pair2_east {{^u_pool\.pair2_east}}
    group0 {{^u_pool\.group0_}}
    group1 {{^u_pool\.group1_}}
            group2 {{^u_pool\.group2_}}
}
if {$::west_pin_region} {
    lappend ::region_members west_pins {{^u_ingress\.(in_(valid|i|q|chan|code|si)|sym_ready)(\\?\[|\$)}}
}
set ::region_macros {
    buffer0 u_fb0.u_sram buffer1 u_fb1.u_sram buffer2 u_fb2.u_sram buffer3 u_fb3.u_sram
    buffer4 u_fb4.u_sram buffer5 u_fb5.u_sram buffer6 u_fb6.u_sram buffer7 u_fb7.u_sram
    buffer8 u_fb8.u_sram buffer9 u_fb9.u_sram
}

# placement
set ::place_density 0.55
set ::place_setup_margin 0.0
set ::tie_separation 5
set ::place_seed 42
set ::max_displacement 300

# spare cells
# a group holds what a metal fix usually needs, with its inputs on two tie
# cells, since eight pins is the liberty fanout limit; groups stand on a
# regular grid over the free standard-cell area, and the reduced outline
# takes the same groups under the same names on a grid of its own pitch
set ::spare_prefix spare_
set ::spare_cells {
    inv sg13g2_inv_2
    buf sg13g2_buf_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    mux2 sg13g2_mux2_1
    xor2 sg13g2_xor2_1
    flop sg13g2_sdfrbpq_1
}
set ::spare_tie sg13g2_tielo
set ::spare_groups 107
set ::spare_pitch 200.0
set ::spare_pitch_search 0.15
# groups are added until every standard cell and every point of free row
# area (sampled) lies within the reach of one, aiming somewhat inside it
# since legalizing moves cells; places are searched every step along every
# few rows, and a region takes a group only while its free area is this many
# times the group's. The 106 MHz outlines add exactly this many, so that the
# reduced outline's logic stays the base outline's; an outline that needs
# more stops, and one that needs fewer puts the rest at the places farthest
# from any group.
set ::spare_reach 200.0
set ::spare_reach_groups [expr {$::variant eq "g125" ? "" : 64}]
set ::spare_reach_aim 185.0
set ::spare_reach_step 10.0
set ::spare_reach_row_step 2
set ::spare_reach_sample 20.0
# the 106 MHz flows' ECO moves a cell that later repair left beyond the
# reach this far inside it (common.tcl, pull_into_reach); the grade, whose
# routed DEF stays release 1.3's, takes no such move
set ::spare_reach_pull [expr {$::variant eq "g125" ? "" : 10.0}]
set ::spare_region_room 4.0

# clock tree
# the liberty fanout limit of 8 holds on clock nets too
set ::clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_root_cell sg13g2_buf_16
set ::clock_cluster 8
set ::clock_max_skew 0.2

# sram clocks lead the registers' mean arrival by at least this much, in ns by corner;
# the macros ask about 0.9 to 1.4 ns of address and control hold at slow and 0.4 to 0.64 at fast
set ::sram_clock_pins {A_CLK B_CLK}
set ::sram_clock_cell sg13g2_buf_8
set ::sram_clock_lead {slow 0.8 fast 0.4}
set ::clock_trunk_cell sg13g2_dlygate4sd1_1
set ::clock_trunk_limit 6

# timing repair after the tree
# hold into the srams needs the wider margin; sign-off takes the slow corner's
# wires 12% above the flow's extraction, hence the electrical margin in percent
set ::hold_margin 0.1
set ::electrical_margin 15
# the 106 MHz levels keep 0.80 ns of setup slack at sign-off for a metal fix;
# with repair aimed at 0.05 ns the netlist of release 1.5 read -0.03 ns at
# sign-off (r29a), 0.38 ns less than the flow's extraction on that path, so
# repair on the tree and the routes and the eco at extracted parasitics aim
# at 1.2 ns
set ::setup_margin 1.2
# the grade keeps 0.40 ns of setup slack at sign-off for a metal fix; its
# trials ranged from +0.34 to +0.80 ns at sign-off with repair aimed at
# 0.05 ns, and sign-off read 0.11 ns less than the flow's extraction on the
# worst path (r25e), so repair on the tree and the routes aims at 0.55 ns,
# and the eco at extracted parasitics at 0.5 ns
if {$::variant eq "g125"} {
    set ::setup_margin 0.55
}
# the grade keeps a quarter of its 0.64 ns transition limit in hand and
# repairs slew again after the eco's legalization: in r30g a net that the
# flow's extraction held under the limit read 0.657 ns at sign-off, whose
# slow corner wires are 12% heavier, and with 25% kept (trial r30h) the
# legalizer found no free row near a new buffer and moved it 244.6 um, so
# that its input net read 0.686 ns
if {$::variant eq "g125"} {
    set ::electrical_margin 25
}
set ::eco_slew_again [expr {$::variant eq "g125"}]

# eco on the routed layout, at extracted parasitics
set ::eco_hold_margin 0.12
set ::eco_setup_margin 1.2
if {$::variant eq "g125"} {
    set ::eco_setup_margin 0.5
}
set ::port_buffer_cell sg13g2_buf_4

# routing and finishing
set ::antenna_cell sg13g2_antennanp
set ::antenna_margin 10
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::route_iterations 64
# the router holds Metal1 to a macro's obstruction at the minimum spacing,
# 0.18 um, but the SRAMs' own Metal1 along their edges is wide, and the kit's
# rule M1.e asks 0.22 um beside a line wider than 0.15 um over a run of more
# than 1 um; the eco keeps Metal1 wires this far from every macro edge, with
# a strip of blockage of the keep-out width while it routes
set ::macro_metal1_space 0.22
set ::macro_metal1_keepout 0.1

# pictures
set ::picture_width 640
set ::congestion_picture_width 640
