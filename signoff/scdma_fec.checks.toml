# checks and settings that every configuration shares: the two 106 MHz
# outlines and the 125 MHz grade; each configuration names its design file
# and its modes' constraints

# the decks and the crossing search take most of an hour on this layout
patience = 4

# the extra rules as at a release, since this block is far over 10,000 cells
[decks]
extra_rules = false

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
reason = "request of the four-phase bridge and the reset flag phase it acknowledges, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.br_ack", "u_bridge.br_flag", "u_bridge.br_flag_phase", "u_rst_core.rst", "u_csr.irq_level"]
reason = "acknowledge, reset flag and its phase, core reset level and interrupt level, into pclk"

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
module = "rs_solver"
text = ["default: state <= IDLE;"]
reason = "the solver state takes three of its four codes from reset on, so the fourth never occurs"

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
