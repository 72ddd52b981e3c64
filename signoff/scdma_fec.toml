include = "signoff/scdma_fec.limits.toml"
design = "design.json"

# the decks and the crossing search take most of an hour on this layout
patience = 4

# folders of the build, set with -D for a layout built elsewhere
[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/scdma_fec.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the extra rules as at a release, since this block is far over 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/scdma_fec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scdma_fec.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after a first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and pclk"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the slave grants every protection type alike"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each synchronized by two flops in its own domain"

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.br_req", "u_apb.br_flag_ack"]
reason = "request and reset flag acknowledge of the four-phase bridge, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.br_ack", "u_bridge.br_flag", "u_rst_core.rst", "u_csr.irq_level"]
reason = "acknowledge, reset flag, core reset level and interrupt level, into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.br_write", "u_apb.br_addr", "u_apb.br_wdata"]
reason = "request fields held from before the request rises until the acknowledge; taken after u_bridge.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata", "u_csr.err"]
reason = "read data and error held from before the acknowledge rises until the request falls; taken after u_apb.u_sync_ack"

# coverage
[[coverage.exclude]]
module = "rs_chien_forney"
text = ["default: state <= IDLE;"]
reason = "the search state takes three of its four codes from reset on, so the fourth never occurs"

[[coverage.exclude]]
module = "rs_solver"
text = ["default: state <= IDLE;"]
reason = "the solver state takes five of its eight codes from reset on, so the others never occur"

[[coverage.exclude]]
module = "rs_decoder"
text = ["default: mode <= NORMAL;"]
reason = "the mode takes three of its four codes from reset on, so the fourth never occurs"

[[coverage.exclude]]
module = "descrambler"
text = ["nbits = (vo_nbits > 3'd6)"]
reason = "the Viterbi decoder releases at most six bits a symbol, since its constellation code is limited to 5 at every header and restore"

[[coverage.exclude]]
module = "descrambler"
text = ["t_lim = (cur_t_field > 5'd16)", "n_lim = n_sum[8]"]
reason = "the sequencer limits T to 16 and cuts k to 255 - 2T before the header leaves, and a restore brings back those limited fields"

[[coverage.exclude]]
module = "tcm_viterbi"
text = ["hdr_code = (hdr_const > 3'd5)"]
reason = "the sequencer limits the constellation code to 5 before the header leaves"

# supply feeds at both ends of each TopMetal1 strap
[power]
sources.VDD = [["TopMetal1", 71.560, 1.100], ["TopMetal1", 71.560, 2385.340], ["TopMetal1", 147.160, 1.100], ["TopMetal1", 147.160, 2385.340], ["TopMetal1", 222.760, 1.100], ["TopMetal1", 222.760, 2385.340], ["TopMetal1", 298.360, 1.100], ["TopMetal1", 298.360, 2385.340], ["TopMetal1", 373.960, 1.100], ["TopMetal1", 373.960, 2385.340], ["TopMetal1", 449.560, 1.100], ["TopMetal1", 449.560, 2385.340], ["TopMetal1", 525.160, 1.100], ["TopMetal1", 525.160, 2385.340], ["TopMetal1", 600.760, 1.100], ["TopMetal1", 600.760, 2385.340], ["TopMetal1", 676.360, 1.100], ["TopMetal1", 676.360, 2385.340], ["TopMetal1", 751.960, 1.100], ["TopMetal1", 751.960, 2385.340], ["TopMetal1", 827.560, 1.100], ["TopMetal1", 827.560, 2385.340], ["TopMetal1", 903.160, 1.100], ["TopMetal1", 903.160, 2385.340], ["TopMetal1", 978.760, 1.100], ["TopMetal1", 978.760, 2385.340], ["TopMetal1", 1054.360, 1.100], ["TopMetal1", 1054.360, 2385.340], ["TopMetal1", 1129.960, 1.100], ["TopMetal1", 1129.960, 2385.340], ["TopMetal1", 1205.560, 1.100], ["TopMetal1", 1205.560, 2385.340], ["TopMetal1", 1281.160, 1.100], ["TopMetal1", 1281.160, 2385.340], ["TopMetal1", 1356.760, 1.100], ["TopMetal1", 1356.760, 2385.340], ["TopMetal1", 1432.360, 1.100], ["TopMetal1", 1432.360, 2385.340], ["TopMetal1", 1507.960, 1.100], ["TopMetal1", 1507.960, 2385.340], ["TopMetal1", 1583.560, 1.100], ["TopMetal1", 1583.560, 2385.340], ["TopMetal1", 1659.160, 1.100], ["TopMetal1", 1659.160, 2385.340], ["TopMetal1", 1734.760, 1.100], ["TopMetal1", 1734.760, 2385.340], ["TopMetal1", 1810.360, 1.100], ["TopMetal1", 1810.360, 2385.340], ["TopMetal1", 1885.960, 1.100], ["TopMetal1", 1885.960, 2385.340], ["TopMetal1", 1961.560, 1.100], ["TopMetal1", 1961.560, 2385.340], ["TopMetal1", 2037.160, 1.100], ["TopMetal1", 2037.160, 2385.340], ["TopMetal1", 2112.760, 1.100], ["TopMetal1", 2112.760, 2385.340], ["TopMetal1", 2188.360, 1.100], ["TopMetal1", 2188.360, 2385.340], ["TopMetal1", 2263.960, 1.100], ["TopMetal1", 2263.960, 2385.340], ["TopMetal1", 2339.560, 1.100], ["TopMetal1", 2339.560, 2385.340], ["TopMetal1", 2415.160, 1.100], ["TopMetal1", 2415.160, 2385.340], ["TopMetal1", 2490.760, 1.100], ["TopMetal1", 2490.760, 2385.340], ["TopMetal1", 2566.360, 1.100], ["TopMetal1", 2566.360, 2385.340], ["TopMetal1", 2641.960, 1.100], ["TopMetal1", 2641.960, 2385.340], ["TopMetal1", 2717.560, 1.100], ["TopMetal1", 2717.560, 2385.340], ["TopMetal1", 2793.160, 1.100], ["TopMetal1", 2793.160, 2385.340], ["TopMetal1", 2868.760, 1.100], ["TopMetal1", 2868.760, 2385.340], ["TopMetal1", 2944.360, 1.100], ["TopMetal1", 2944.360, 2385.340], ["TopMetal1", 3019.960, 1.100], ["TopMetal1", 3019.960, 2385.340], ["TopMetal1", 3095.560, 1.100], ["TopMetal1", 3095.560, 2385.340], ["TopMetal1", 3171.160, 1.100], ["TopMetal1", 3171.160, 2385.340], ["TopMetal1", 3246.760, 1.100], ["TopMetal1", 3246.760, 2385.340], ["TopMetal1", 3322.360, 1.100], ["TopMetal1", 3322.360, 2385.340], ["TopMetal1", 3397.960, 1.100], ["TopMetal1", 3397.960, 2385.340], ["TopMetal1", 3473.560, 1.100], ["TopMetal1", 3473.560, 2385.340], ["TopMetal1", 3549.160, 1.100], ["TopMetal1", 3549.160, 2385.340], ["TopMetal1", 3624.760, 1.100], ["TopMetal1", 3624.760, 2385.340], ["TopMetal1", 3700.360, 1.100], ["TopMetal1", 3700.360, 2385.340]]
sources.VSS = [["TopMetal1", 33.760, 1.100], ["TopMetal1", 33.760, 2385.340], ["TopMetal1", 109.360, 1.100], ["TopMetal1", 109.360, 2385.340], ["TopMetal1", 184.960, 1.100], ["TopMetal1", 184.960, 2385.340], ["TopMetal1", 260.560, 1.100], ["TopMetal1", 260.560, 2385.340], ["TopMetal1", 336.160, 1.100], ["TopMetal1", 336.160, 2385.340], ["TopMetal1", 411.760, 1.100], ["TopMetal1", 411.760, 2385.340], ["TopMetal1", 487.360, 1.100], ["TopMetal1", 487.360, 2385.340], ["TopMetal1", 562.960, 1.100], ["TopMetal1", 562.960, 2385.340], ["TopMetal1", 638.560, 1.100], ["TopMetal1", 638.560, 2385.340], ["TopMetal1", 714.160, 1.100], ["TopMetal1", 714.160, 2385.340], ["TopMetal1", 789.760, 1.100], ["TopMetal1", 789.760, 2385.340], ["TopMetal1", 865.360, 1.100], ["TopMetal1", 865.360, 2385.340], ["TopMetal1", 940.960, 1.100], ["TopMetal1", 940.960, 2385.340], ["TopMetal1", 1016.560, 1.100], ["TopMetal1", 1016.560, 2385.340], ["TopMetal1", 1092.160, 1.100], ["TopMetal1", 1092.160, 2385.340], ["TopMetal1", 1167.760, 1.100], ["TopMetal1", 1167.760, 2385.340], ["TopMetal1", 1243.360, 1.100], ["TopMetal1", 1243.360, 2385.340], ["TopMetal1", 1318.960, 1.100], ["TopMetal1", 1318.960, 2385.340], ["TopMetal1", 1394.560, 1.100], ["TopMetal1", 1394.560, 2385.340], ["TopMetal1", 1470.160, 1.100], ["TopMetal1", 1470.160, 2385.340], ["TopMetal1", 1545.760, 1.100], ["TopMetal1", 1545.760, 2385.340], ["TopMetal1", 1621.360, 1.100], ["TopMetal1", 1621.360, 2385.340], ["TopMetal1", 1696.960, 1.100], ["TopMetal1", 1696.960, 2385.340], ["TopMetal1", 1772.560, 1.100], ["TopMetal1", 1772.560, 2385.340], ["TopMetal1", 1848.160, 1.100], ["TopMetal1", 1848.160, 2385.340], ["TopMetal1", 1923.760, 1.100], ["TopMetal1", 1923.760, 2385.340], ["TopMetal1", 1999.360, 1.100], ["TopMetal1", 1999.360, 2385.340], ["TopMetal1", 2074.960, 1.100], ["TopMetal1", 2074.960, 2385.340], ["TopMetal1", 2150.560, 1.100], ["TopMetal1", 2150.560, 2385.340], ["TopMetal1", 2226.160, 1.100], ["TopMetal1", 2226.160, 2385.340], ["TopMetal1", 2301.760, 1.100], ["TopMetal1", 2301.760, 2385.340], ["TopMetal1", 2377.360, 1.100], ["TopMetal1", 2377.360, 2385.340], ["TopMetal1", 2452.960, 1.100], ["TopMetal1", 2452.960, 2385.340], ["TopMetal1", 2528.560, 1.100], ["TopMetal1", 2528.560, 2385.340], ["TopMetal1", 2604.160, 1.100], ["TopMetal1", 2604.160, 2385.340], ["TopMetal1", 2679.760, 1.100], ["TopMetal1", 2679.760, 2385.340], ["TopMetal1", 2755.360, 1.100], ["TopMetal1", 2755.360, 2385.340], ["TopMetal1", 2830.960, 1.100], ["TopMetal1", 2830.960, 2385.340], ["TopMetal1", 2906.560, 1.100], ["TopMetal1", 2906.560, 2385.340], ["TopMetal1", 2982.160, 1.100], ["TopMetal1", 2982.160, 2385.340], ["TopMetal1", 3057.760, 1.100], ["TopMetal1", 3057.760, 2385.340], ["TopMetal1", 3133.360, 1.100], ["TopMetal1", 3133.360, 2385.340], ["TopMetal1", 3208.960, 1.100], ["TopMetal1", 3208.960, 2385.340], ["TopMetal1", 3284.560, 1.100], ["TopMetal1", 3284.560, 2385.340], ["TopMetal1", 3360.160, 1.100], ["TopMetal1", 3360.160, 2385.340], ["TopMetal1", 3435.760, 1.100], ["TopMetal1", 3435.760, 2385.340], ["TopMetal1", 3511.360, 1.100], ["TopMetal1", 3511.360, 2385.340], ["TopMetal1", 3586.960, 1.100], ["TopMetal1", 3586.960, 2385.340], ["TopMetal1", 3662.560, 1.100], ["TopMetal1", 3662.560, 2385.340], ["TopMetal1", 3738.160, 1.100], ["TopMetal1", 3738.160, 2385.340]]
