# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
if {![llength $sources]} {
    set sources [lsort [glob rtl/*.v]]
}
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

set_thread_count 4

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells the layout does not take
# scan flops come in at layout by swap, so synthesis maps plain flops only;
# the grade's synthesis names the clock gate with a test enable by
# SYNTH_CLOCK_GATE and so frees it, with the register bits that a gate takes
# (SYNTH_CLOCK_GATE_BITS, least:most) and the registers that get none
# (SYNTH_CLOCK_GATE_EXCEPT)
set clock_gate ""
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
    set clock_gate $::env(SYNTH_CLOCK_GATE)
}
set dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}
if {$clock_gate ne ""} {
    set dont_use [lsearch -all -inline -not -exact $dont_use $clock_gate]
}
set_dont_use $dont_use

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$clock_gate ne ""} {
    lassign [split $::env(SYNTH_CLOCK_GATE_BITS) :] least most
    # registers that the workload loads nearly every clock keep their multiplexer
    set except {}
    if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)]} {
        set except $::env(SYNTH_CLOCK_GATE_EXCEPT)
    }
    # the tree behind each gate: its clock pin's lead on its registers in the
    # grade's layout (SYNTH_CLOCK_GATE_LEAD, ps), so that an enable that
    # arrives inside that lead keeps its multiplexer
    if {[info exists ::env(SYNTH_CLOCK_GATE_LEAD)] && $::env(SYNTH_CLOCK_GATE_LEAD) ne ""} {
        set_layout_estimate -figures [list latency $::env(SYNTH_CLOCK_GATE_LEAD)]
    }
    if {[llength $except]} {
        set_clock_gating -cells $clock_gate -min_bits $least -max_bits $most -except $except
    } else {
        set_clock_gating -cells $clock_gate -min_bits $least -max_bits $most
    }
}

read_rtl -top scdma_fec $sources
# the grade's constraints come by SYNTH_SDC, one file or more in order; the
# base outline's by default
set sdc constraints/scdma_fec.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc $::env(SYNTH_SDC)
}
foreach file $sdc {
    read_sdc -read_dir /opt/signoff $file
}

synthesize -stages $out_dir/stages
report_results
stat

write_netlist $out_dir/scdma_fec.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
