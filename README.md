# scdma_fec

`scdma_fec` is the forward-error-correction decoder of an eight-channel DOCSIS
2.0 S-CDMA upstream burst receiver, implemented flat in IHP SG13G2 at 106 MHz
in two outlines, and at 125 MHz in a grade of the base outline.
It stores each channel's frame of despread soft symbols in ten 1024x64 frame
buffers, reads completed frames back in mini-slot order, and decodes every
burst through an 8-state TCM Viterbi decoder, a descrambler and a shortened
Reed-Solomon decoder (T from 0 to 16) before the bytes leave to the MAC. An
APB4 slave loads the burst profiles and the channel settings.

![routed layout](runs/layout.png)

The picture is the routed base outline of release 1.5 (the 125 MHz grade's
is `runs/layout_125.png`): the frame-buffer
bank in the west half with the registers of its three channels, the profile
table and context store on the north edge and the codeword buffer in the
south-east corner. The wiring over the bank is on Metal5, above the macros'
Metal1 to Metal4.

**Release 1.5.** Release 1.5 repairs seven faults of the RTL that cases at
the ports showed against the requirements and the documents: a burst saved
across frames was restored sixteen lost frames later and delivered as good
data, a burst that had ended got a second end, the Reed-Solomon solver took
about 52 + 4T cycles for every codeword, ingress writes starved the frame
reader at the rated 41 Msym/s, the sequencer's boundary assertion fired on
legal traffic, APB accesses around a core reset were performed after it, and
a `PROFILE_LO` write in a reset cycle loaded the staged half (design review,
rows p1 to p7). Each has a case in the bench that failed before its repair.
All three levels were laid out again from the new netlist and signed off
from a clean clone (run record `runs/release_1_5.rst`): at commit 67aed76
`make signoff` and `make signoff-reduced` with `--record` ended in
**SIGNOFF PASS** with 29 and 30 checks (runs r30 and r30r). The grade's first
run there (r30g) failed sign-off's transition limit on two pins, so the
grade's eco now repairs slew a second time after its legalization, and at
43e2797 `make signoff-125` with `--record` ended in **SIGNOFF PASS** with
29 checks (r30j). Sign-off's `--release` run then passed on all three
(30, 31 and 30 checks, the lock and the recorded figures compared on each). The 106 MHz flows now aim setup repair at
1.2 ns, since the new netlist's longest paths read 0.38 ns slower at
sign-off than in the flow's extraction. The reduced outline keeps its 914
sites, at 55.45%. `make handoff` wrote the hand-off folder of all three
layouts (`runs/handoff_manifest.tsv`). CI (`.ci/run`, empty `HOME`) passed 8
steps of 8 in 386 s on 67aed76, 382 s on a040395 and 228 s on 92f5979. What
stays open is listed under Open items.

**Release 1.4.** Release 1.4 brings clock gating and spare reach to both
106 MHz outlines, built and signed off as a pair from one new netlist from
commit 6e07d6d (runs r28 and r28r, run record `runs/release_1_4.rst`; the
trials are in `runs/power_106.rst`). Synthesis at 9.43 ns turns the
registers' enables into 883 clock gates with a test enable beside the rtl's
14, so that 7,646 of the 10,881 registers see a gated clock (specification,
Clock gating), and both outlines carry 64 more spare groups, so that every
standard cell lies within 200 um of a group. Sign-off's workload power at
typical fell from 67.7 to **40.3 mW** on the base outline (the target was
47.4 mW or less) and from 66.3 to **39.4 mW** on the reduced outline
(46.4 mW or less), with every margin of 1.1 kept. The base outline keeps
its die and all 208 pins; the reduced outline's strip is now 914 sites
(438.72 um), sized from its own final layout, for a die of 3,346.08 x
2,386.44 um. From a clean clone with an empty `build/`, `make signoff` and
`make signoff-reduced` with `--record` ended in **SIGNOFF PASS** on both
(29 and 30 checks, drc and lvs included, the reduced outline's frozen
check among them), and sign-off's `--release` run then passed on both
(30 and 31 checks, the lock and the recorded figures compared on both). The grade's routed DEF, rebuilt by the same
clone, equals release 1.3's byte for byte, and releases 1.1 and 1.3 rebuild
their routed DEFs byte for byte from their own commits. `make handoff`
wrote the hand-off folder of all three layouts (`runs/handoff_manifest.tsv`),
whose 12 files of the grade equal release 1.3's. CI (`.ci/run`, empty `HOME`)
passed 8 steps of 8 on 4508dd7, whose layouts the release built. What stays
open is listed under Open items.

**Release 1.3.** Release 1.3 recovers the 125 MHz grade's power with clock
gating, built and signed off from commit 0a40bb3 (run r26, run record
`runs/release_1_3.rst`). The grade's synthesis turns the registers' enables
into 883 clock gates with a test enable (`sg13g2_slgcp_1`) beside the rtl's
14, so that 7,646 of its 10,881 registers see a gated clock (specification,
The 125 MHz grade, Clock gating), and the grade adds 61 spare groups in the
west band, the channels and beside the macros, so that every standard cell
lies within 200 um of a group. Sign-off's workload power at typical fell
from 79.1 mW to **48.1 mW** (39% less; the target was 55.3 mW or less) with
every margin of 1.2 kept. From a clean clone with an empty `build/`,
`make signoff-125 SIGNOFF_FLAGS=--record` ended in **SIGNOFF PASS** with 29
checks passed, drc and lvs included, and sign-off's `--release` run
then passed with 30 (lock 3 of 3 and record 18 of 18 among them). The same clone rebuilt both 106 MHz outlines to routed DEFs
equal to release 1.1's byte for byte (SHA-256), so they stay as released in
1.1. `make handoff` wrote the hand-off folder of all three layouts (`runs/handoff_manifest.tsv`), whose 24 files of the 106 MHz outlines equal release 1.1's. A first release run, of 0be4130 (r26a), failed sign-off's
crossings check on a scan chain that passed from a synchronizer's first
stage into a lockup latch; commit ed89bb1 fixes the chain order. The
commits after 0a40bb3 change only documents, run records, a bad-input case's
log line, the pictures, `runs/signoff.csv` and the hand-off manifest.

**Release 1.2.** Release 1.2 adds the 125 MHz grade of the base outline,
`scdma_fec_125`, built and signed off from commit a1bd670 (run r24, run
record `runs/release_1_2.rst`). From a clean clone with an empty `build/`,
`make signoff-125 SIGNOFF_FLAGS=--record` rebuilt the grade from the RTL and
ended in **SIGNOFF PASS** with 29 checks passed, drc and lvs included, and
sign-off's `--release` run then passed with 30 (lock and record among them). The grade keeps the
frozen RTL, the base die, pins, macro places and spare groups, and has its
own netlist synthesized at 8.0 ns and its own constraints with a 0.64 ns
transition limit (specification, section The 125 MHz grade). The same clean
clone rebuilt both 106 MHz outlines to routed DEFs equal to release 1.1's
byte for byte (SHA-256), so they stay as released in 1.1 and were not signed
off again. The reduced outline has no 125 MHz grade. `make handoff` wrote
the hand-off folder of all three layouts (`runs/handoff_manifest.tsv`, from
commit 9ddac25), whose 24 files of the 106 MHz outlines equal release 1.1's.
The commits after a1bd670 change no input of the layouts: two fixes of the
release run's own steps (`make measure-125` held the grade to the base
outline's 49% utilization, and `make views-reduced` read a second strip
width), `flow/spare_fix_cost.py`, which no build step runs, documents, run
records, the pictures, `runs/signoff.csv` and the manifest.

**Release 1.1.** Release 1.1 was built and signed off from commit 1370170
(run record `runs/release_1_1.rst`). From a clean clone with an empty
`build/`, `make signoff` and `make signoff-reduced` rebuilt both outlines
from the RTL and ended in **SIGNOFF PASS** on each, drc and lvs included:
the base outline with 28 checks passed and the reduced outline with 30 (its
frozen check among them). Sign-off's `--release` run, which allows nothing
open and holds the figures to `runs/signoff.csv`, then passed on both (30
and 31 checks, the lock compared on both). Both outlines are signed off. Release 1.1 adds 107
groups of spare cells to each outline for metal-only changes, a clock tree
whose worst clock pin slew at typical is 65.3 ps over every clock pin of the
base outline, at `u_fb6.u_sram/A_CLK` (`make measure` on r22; 54.2 ps at
its registers by sign-off), and 85.2 ps in the reduced outline, at a
register (sign-off, r22r), hold of at least +0.120 ns at every corner, and Metal1 kept
0.22 um from every macro by the routing stage itself. Its RTL, synthesized
netlist, constraints and clocks are those of release 1.0. The commits after
1370170 change only documents, run records, the layout pictures,
`runs/signoff.csv` and the hand-off manifest that the run wrote.
`signoff/pending` is empty. What sign-off leaves out, and what the chip team
takes up, is listed under Open items below and in the integration notes
(`doc/integration.rst`, section Known items).

**Release 1.0.** Release 1.0 is commit 9027523, whose layouts were built and
signed off from commit 1296112 (run record `runs/release.rst`). It stays
buildable from its own commit: a clone of 9027523 rebuilt the base
outline's routed DEF byte for byte (SHA-256 equal to the release run's).

**RTL freeze.** The RTL was frozen at commit 408b0fa, and the outline was
fixed at the freeze: a core of 3,744.48 x 2,343.60 um in a die of
3,784.80 x 2,386.44 um (specification, section Floorplan). Release 1.5
changes the RTL for seven faults found at the ports (design review, section
Release 1.5 and the RTL repairs), and its layouts keep the frozen outline.

## Targets

Figures are from the release runs of 1.5, commit 67aed76 for the 106 MHz
outlines (layouts r30 and r30r) and 43e2797 for the grade (r30j,
`runs/release_1_5.rst`), with release 1.4's (r28, r28r) and, for the grade,
release 1.3's (r26) after them where they changed, unless the row says
otherwise. Where the grade's specification differs, it is given after a
semicolon.

| Target | Specification | Base outline, 106 MHz | Reduced outline, 106 MHz | 125 MHz grade |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 checks, drc and lvs included; `make signoff` 1,743 s from an empty `build/` (r30), and `--release` with 30; r28 29 checks | SIGNOFF PASS, 30 checks, frozen among them; `make signoff-reduced` 2,171 s after the base outline (r30r), and `--release` with 31; r28r 30 checks | SIGNOFF PASS, 29 checks, drc and lvs included; `make signoff-125` 1,484 s after the base outline (r30j, commit 43e2797), and `--release` with 30; r30g at 67aed76 failed electrical on 2 pins (0.657 ns against 0.64); r26 29 checks |
| Core clock, setup | 9.43 ns at slow, 5% OCV, 0.3 ns uncertainty; at least +0.80 ns kept. Grade: 8.0 ns, at least +0.40 ns kept | +0.845 ns (`u_viterbi.pm[58]` into `u_seq.mv_entry[2][20]`); r28 +1.487 ns | +1.231 ns (`u_viterbi.pm[9]` into `u_viterbi.surv_store[11].word[2]`); r28r +1.676 ns | +0.740 ns (`u_fb6.u_sram` into `u_pool.buffer[6].capture`); r26 +0.515 ns |
| Hold | met at slow and fast in both modes; at least +0.10 ns kept | +0.118 ns at fast, +0.338 ns at slow, both modes; r28 +0.122 and +0.255 ns | +0.122 ns at fast, +0.369 ns at slow, both modes; r28r +0.126 and +0.287 ns | +0.114 ns at fast, +0.305 ns at slow, both modes; r26 +0.120 and +0.289 ns |
| Clock pin slew, worst over every clock pin, macros included | 150 ps at typical (135 ps kept) | 108.2 ps at the gate `clockgate$_361/CLK` (`make measure`); sign-off's register pins 66.1 ps; r28 89.8 and 65.4 ps | 81.0 ps at the gate `clockgate$_248/CLK` (`make measure`); sign-off's register pins 76.9 ps; r28r 95.2 and 75.3 ps | 98.7 ps at the gate `clockgate$_307/CLK` (`make measure-125`); sign-off's register pins 68.9 ps; r26 97.5 and 65.3 ps |
| Power on the workload at typical (sign-off) | at most 47.4 mW (base) and 46.4 mW (reduced), 30% below release 1.1; grade: at most 55.3 mW, 30% below release 1.2 | 41.2 mW (at most 47.4 mW): sequential 18.4, clock network 16.6 (gates 1.6), combinational 2.8, SRAMs 3.4, leakage 0.03; r28 40.3 mW | 40.1 mW (at most 46.4 mW): sequential 18.4, clock network 15.4 (gates 1.6), combinational 2.9, SRAMs 3.4, leakage 0.03; r28r 39.4 mW | 48.5 mW (at most 55.3 mW): sequential 21.6, clock network 18.9 (gates 1.9), combinational 4.0, SRAMs 4.0, leakage 0.03; r26 48.1 mW |
| Clock gates | synthesis gates with a test enable on `scan_en`, every register shifting | 864 (850 of synthesis, 3 to 8 bits, and the rtl's 14) before 7,930 registers; every test enable on the scan enable tree (`flow/check_gate_enables.py`); r28 897 before 7,646 | the same netlist: 864 before 7,930 registers, every test enable on the scan enable tree | 864 (850 of synthesis, 3 to 8 bits, and the rtl's 14) before 7,930 registers; every test enable on the scan enable tree; r26 897 before 7,646 |
| Port register skew | within 0.5 ns of the mean arrival on `clk` | 0.155 ns at slow; r28 0.204 ns | 0.210 ns at slow; r28r 0.196 ns | 0.352 ns at slow; r26 0.167 ns |
| Clock insertion, `clk` at slow (`make measure`) | no limit; given for the chip's clock tree | 2.847 to 3.562 ns, register skew 0.715 ns; gated registers' mean 0.113 ns before the ungated (0.060 ns at fast); r28 2.623 to 3.137 ns, 0.513 ns | 2.871 to 3.548 ns, register skew 0.676 ns; gated registers' mean 0.055 ns before the ungated; r28r 2.878 to 3.369 ns, 0.490 ns | 2.327 to 2.936 ns, register skew 0.610 ns; gated registers' mean 0.021 ns before the ungated (0.027 ns at fast); r26 2.325 to 3.040 ns, 0.716 ns |
| Transition, load and fanout | Liberty limits, a buffer at every port. Grade: 0.64 ns on every net | pass | pass | pass (19 of 19 items) |
| Size | about 33,000 cells, 13 SRAMs; the size check allows 1.5 times the plan of 33,000 (49,500) | 51,397 cells synthesized at 9.43 ns with clock gates (sign-off's count; 11,169 registers), 48,461 without buffers and ties (size check); 68,945 placed with the spares apart; r28 51,312, 48,376 and 66,434 | the same netlist; 67,224 placed with the spares apart; r28r 66,101 | 51,165 cells synthesized at 8.0 ns with clock gates, 48,812 without buffers and ties (size check); 79,959 placed with the spares apart; r26 51,177, 48,687 and 80,423 |
| Spare cells (`make measure`) | about 1% of the cells, for metal-only changes | 171 groups: the grid's 107 on its 200 um grid and 64 for reach (1,197 gates and flip-flops and 342 ties, 25,442 um2) | the same 171 groups under the same names: the grid's 107 on a 187.8 um grid and 64 for reach, each outline's own places | the base outline's 107 groups at the same places and 60 of its own (167 groups, 1,503 cells, 24,846 um2); r26 168 groups |
| Setup reserve for a metal fix (`flow/spare_fix_cost.py`) | a one-gate fix from the nearest spare group within the reserve: 0.80 ns kept at 106 MHz, 0.40 ns in the grade | 0.80 ns kept: every standard cell within 200 um of a group (farthest 198.3 um); the five worst paths' cells at most 194.6 um from a group, a fix of at most 0.671 ns (XOR2) | 0.80 ns kept: every standard cell within 200 um of a group (farthest 196.2 um); the five worst paths' cells at most 178.8 um from a group, a fix of at most 0.628 ns | 0.40 ns kept: every standard cell within 200 um of a group (farthest 200.0 um, `flow/spare_fix_cost.py --reach 200` on r30j's DEF after the run) |
| Macro area | at least 2,990,000 um2 | 2,990,703 um2 | 2,990,703 um2 | 2,990,703 um2 |
| Die area | at most 9,040,000 um2 | 9,032,198 um2 | 7,985,219 um2 (3,346.08 x 2,386.44 um) | 9,032,198 um2, the base die |
| Utilization, outline | 49% and 1.6 to 1, fixed at RTL freeze (base); 55% (reduced). Grade: reported | 49.09% with the spares, 1.598 to 1, core 3,744.48 x 2,343.60 um; r28 48.74% | 55.45% with the spares, 1.411 to 1, core 3,305.76 x 2,343.60 um; r28r 55.14% | 50.65% with the spares, the base core; r26 50.31% |
| Pins | the base outline's (reduced: east pins move with the edge) | 0 of 208 pins moved: the pins come from `flow/pin_order.tsv`, and `flow/pin_order.py` on r30's routed DEF writes the same pin lines | 21 east pins moved by 438.72 um, 187 others in place (`flow/compare_outlines.py`) | 0 of 208 pins moved against r30 (`flow/compare_outlines.py --same-die`) |
| Frame drain | under 4,400 cycles for 4,096 symbols | 4,190 cycles (workload); at most 4,399 in the bench's cases of short codewords and of 128-code runs at 41 Msym/s | 4,190 | 4,190 (workload at 8.0 ns) |
| Reed-Solomon latency | at most 150 cycles | 150 (workload); r28 145 | 150; r28r 145 | 150; r26 145 |
| Burst boundary | at most 8 idle cycles that the sequencer causes, 4 with the next descriptor queued | held by the RTL's assertion in every run; `PERF_BOUNDARY_MAX`, which also counts holds by the decoder and the east port, 0 on the workload and at most 4 on the 128-code runs | the same netlist | the same RTL |
| Scan | full scan, 8 chains within 10% | 7 chains of 1,396 and one of 1,397, shifted through (`make scan-sim`) | the base outline's chains, shifted through | 7 chains of 1,396 and one of 1,397 of its own, shifted through (`make scan-sim-125`) |
| Channel congestion (review R8) | no overflow in the frame-buffer channels | 12 gcell edges over the router's adjusted capacity by 13 tracks at the first global route, 8 of the tracks in the north channel (`make congestion`); routing clean; r28 6 edges, none in the channels | 5 gcell edges over the adjusted capacity by 5 tracks, 3 of them in the north channel; routing clean; r28r 2 edges, none in the channels | no gcell edge over the adjusted capacity at the first global route (`make congestion-125`); r26 7 edges, 6 tracks in the south channel |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 opens, 0 shorts, 0 antenna violations; 0 nets with Metal1 within 0.22 um of a macro | the same | the same |
| IR drop | 2% per rail | 0.3451% on VDD, 0.3234% on VSS at 41.2 mW; r28 0.3009% and 0.2456% at 40.3 mW | 0.3292% on VDD, 0.2603% on VSS at 40.1 mW; r28r 0.3256% and 0.2688% at 39.4 mW | 0.4258% on VDD, 0.3889% on VSS at 48.5 mW; r26 0.4441% and 0.3937% at 48.1 mW |
| DRC | no violation | PASS, 0 violations (590 rules, SRAMs as black boxes), 1,484 s into the run | PASS, 0 violations, 1,840 s into the run | PASS, 0 violations |
| LVS | no violation | PASS, 397,580 instances, 71,451 nets, 210 ports | PASS, 325,124 instances, 69,726 nets, 210 ports | PASS, 404,283 instances, 82,430 nets, 210 ports |

The specification plans 33,000 cells, and sign-off's size check allows 1.5
times that, 49,500 cells without buffers and ties. Release 1.5 counts 48,461
for the check (1.47 times the plan) and 51,397 by sign-off's count (1.56
times) at 9.43 ns, and the grade 48,812 and 51,165 at 8.0 ns; the solver stays at
its smallest element count, E = 11 (run record of r01). The design is flat, so its flat timing is
the level's own timing. Sign-off's clocks check counts register clock pins
only; the worst over every clock pin comes from `make measure`, whose
extraction is the flow's own.

## Open items

Nothing that sign-off checks is open. These are left out of it, weaker than
a full check, or weaknesses seen in the work on release 1.5, and stay with
the chip team or a later release:

- The kit's SRAMs are black boxes to sign-off's drc and lvs. A flat run of
  the kit's own DRC deck over the chip will report 12,288
  `metal1_pin_Offgrid` markers inside the block's twelve single-port SRAMs,
  1,024 in each, which the kit's shipped SRAM layouts carry themselves (run
  record of r19, `runs/decks.rst`).
- The decks ran without the kit's extra rules (sign-off's choice for a design
  of over 10,000 cells) and without density; the block carries no metal
  density fill, which the chip adds if it needs it.
- The rtl check's proof rests on 20,000 random cycles for 16 of its 37,306
  compare points, the solver's accumulator `u_rs.u_solver.acc`, on both
  106 MHz outlines (r30 and r30r), and for 15 of them on the grade (r30j); its 64 random runs of 20,000
  cycles found no difference, and the equivalence check against the
  synthesized netlist proved every register. Equivalence is proved with
  `scan_en` at 0 only, and no test patterns have been generated.
- The IR-drop figures hold for a chip grid that feeds both ends of every
  TopMetal1 strap; the split of the 2% between block and chip is the block's
  assumption (integration notes, section Power).
- A spare flip-flop used by a metal fix is not in a scan chain.
- Every standard cell of all three levels lies within 200 um of a spare
  group, and a one-gate fix of any kind from 200 um costs at most 0.685 ns
  (XOR2, `flow/spare_fix_cost.py`) against the 0.80 ns kept at 106 MHz; the five worst paths'
  cells lie at most 194.6 um (base) and 178.8 um (reduced) from a group
  (0.671 and 0.628 ns). The 171 spare flip-flops of each outline run on the
  clock, 1.60 mW of the base outline's 41.2 mW with their share of the tree
  (r30). The farthest point of cell area, at (1115.2, 1592.7) um in the base
  outline, lies 543.2 um from a group, with no standard cell near it. The grade's 0.40 ns reserve covers an
  inverter, buffer or NAND2 fix anywhere but not a NOR2, MUX2 or XOR2 at the
  farthest cells (specification, section The 125 MHz grade).
- The clock gating of every level was chosen on the one workload that
  sign-off runs: the rule for the fewest bits and the list of busy
  registers kept ungated come from its activity (specification, Clock
  gating). In the netlist of release 1.5, 663 registers with an enable keep
  their multiplexer without a reason that synthesis reports, 448 of them the
  channels' page registers `u_ingress.chan[*].pages`; their cause was not
  found. Two gates of the new solver's control registers (`iter`,
  `first_iter` and `t_q`) open in 0.961 and 0.941 of the clocks, above the
  duty at which their gate pays; the busy list was not measured again for
  the new solver (`make gating-report`, r30).
- The 106 MHz synthesis is told a gate's clock lead of 0.82 ns; the gates of
  r30 and r30r lead their registers by up to 0.878 and 0.854 ns at slow.
  Every gate's enable meets the gate's setup with at least 1.797 ns to spare
  at slow, so no enable lies in the difference, and the netlist was not
  synthesized again.
- Register skew at slow rose to 0.715 ns (base) and 0.676 ns (reduced) from
  0.513 and 0.490 ns in release 1.4; the latest registers are the middle
  channel's pool registers. Trial r29a, with 1.4's margins, shows the same,
  so it comes with the new netlist; its cause in the tree was not found.
  Port register skew and hold stay within their bars.
- The first global route of both outlines puts tracks over the router's
  adjusted capacity in the north frame-buffer channel (8 in r30, 3 in
  r30r), against review R8's aim of none in the channels; the routes are
  clean.
- A leaf that the flow splits off for far registers takes every far
  register of its parent leaf, however far apart they lie (trial r27c); a
  later layout could meet the case again; `make measure` reports the slew
  over every clock pin.
- The Reed-Solomon latency is 150 cycles on the workload, exactly the
  specification's bound; the solver's and the search's schedule reach it by
  design, so any added cycle in the decoder breaks it.
- The solver's shortcut for its first fold phase holds for element counts up
  to 15; counts of 16 and 17, which the requirements allow, take a path that
  no run has exercised.
- No symbol is lost or reordered by the held ingress write because a
  completed frame takes more than two cycles to reach the reader; this rests
  on simulation and on that reasoning, not on a proof.
- The sequencer's 8-cycle boundary bound is met with no cycle to spare when
  the next descriptor arrives 5 cycles before the burst's last symbol, and
  rests on the fixed 14-cycle delay from taking a descriptor to its first
  symbol.
- A frame period whose every symbol of spreading interval 0 is lost sees no
  tag wrap, so its frame number does not advance and nothing counts it as
  lost; a saved burst is then restored by the frame after it. This follows
  from the framing rules and was not changed in release 1.5.
- The grade's mutants check (r30j, bench at 8.0 ns) passed its bars with one
  survivor, `'!abandon' stuck at 1` in `u_rs.syn_take`
  (`rtl/rs_decoder.v`), which the same draw at 9.43 ns caught. After the
  release runs the `backpressure` run goes through the `park` case a second
  time under the stalls that follow on from the first, and sign-off's
  function checks then caught it at 8.0 ns (lock, design, bench and mutants
  of the grade's configuration) and passed at 9.43 ns (with coverage); the
  catch rests on the stall pattern reaching a park while the syndrome unit
  is inside an earlier codeword, about 7 times in 8 a pass, not on a case
  built for it.
- The bench stops a run at 20 errors, so a failing case can hide the cases
  after it in the same run; `+test=NAME +case=CASE` runs a case alone. The
  `boundary` case fails only through the RTL's assertion, and the staging
  sweep of `reset_core` runs at one phase of `clk` against `pclk`. The
  `shrink` case checks the page return of three-page frames only.
- The grade's port register skew is 0.352 ns at slow (r30j; 0.167 ns in
  r26), within sign-off's 0.5 ns: the latest is the west pin register
  `u_ingress.in_si[1]` at 2.799 ns against a mean of 2.446 ns. Its register
  skew at slow is 0.610 ns (0.716 ns in r26).
- The grade's synthesis is told a gate lead of 0.73 ns; the gates of r30j
  lead their registers by up to 0.895 ns at slow, and every enable meets its
  gate's setup with 1.503 ns to spare.
- The grade's repair aims at 0.55 ns of setup to keep the 0.40 ns reserve
  (r30j +0.740 ns), keeps a quarter of its 0.64 ns transition limit in hand
  and repairs slew again after the eco's legalization, since its first
  release run of 1.5 (r30g) left two pins at 0.641 and 0.657 ns. The grade's
  167 spare flip-flops run on the clock, 2.05 mW of its 48.5 mW with their
  share of the tree (r30j).
- The grade's flow sets the cut layers' resistance to the technology LEF's
  values, keeps tie nets out of the placer's buffering and picks the port
  budgets' reference register at the fast corner (`tools/README.rst`). The
  106 MHz flows take the first and the last since release 1.4 and keep their
  ties as released, since the 106 MHz constraints set no transition limit
  and the grade's 10,877 added ties would take the base outline over 49.5%.

## 125 MHz grade

The grade `scdma_fec_125` lays the base outline out again for chips whose
core clock runs at 125 MHz: `clk` at 8.0 ns in `func`, `pclk` at 20 ns, both
at 40 ns in `shift`, every port group at its share of its own clock (the west
inputs have 5.20 ns of input delay and 2.80 ns left) and every crossing
bounded by 8.0 ns. It keeps the 106 MHz outlines' RTL and every cycle figure, the base
die, pins, macro places and spare groups, and signs off as its own level
(`signoff/scdma_fec_125.toml`, the specification's limits in
`signoff/scdma_fec_125.limits.toml`). Its netlist is synthesized at 8.0 ns
(`make synth-125`) and its constraints (`constraints/scdma_fec_125.sdc`) add
a transition limit of 0.64 ns on every net. The west inputs' pin registers
stand in a region against the west edge, 26 to 92 um from their pins, where
release 1.1's base layout had them 696 to 1,534 um away. The reduced outline
has no 125 MHz grade and stays at 106 MHz. The trials that closed the grade
are recorded in `runs/grade_125.rst`, and its release run in
`runs/release_1_2.rst`. Since release 1.3 the grade's synthesis inserts
clock gates with a test enable from the registers' enables
(`CLOCK_GATE` and related settings in the Makefile's grade variables,
`constraints/scdma_fec_125_synth.sdc`); `make signoff-125` also checks every
gate's test enable (`flow/check_gate_enables.py`) and writes the power by
class and unit (`flow/power_breakdown.py`) and the gating report
(`tools/gating_report.py`). The trials of that work are in
`runs/power_125.rst` and its release run in `runs/release_1_3.rst`.

## Reduced outline

The reduced outline gives the east strip of 438.72 um (914 sites since
release 1.4; 414.24 um and 863 sites in 1.1) to the MAC's burst assembler and
lays the same netlist out again in a core of 3,305.76 x 2,343.60 um, at
55.45% with the spares (r30r). The strip is sized from a trial of the reduced
outline's own final layout, aimed at 55.25% (specification, Floorplan). Both
outlines take their pins from the committed pin-order file
(`flow/pin_order.tsv`, written from release 1.1's base layout): the base
outline keeps all 208 where RTL freeze fixed them, and the reduced outline's
west, north and south pins keep their coordinates while its east pins move
west by the strip; `flow/compare_outlines.py` shows that only the east pins
moved, each by the strip's width. Its scan chains keep the base outline's
order, so sign-off's frozen check finds its ports, logic and pin order equal
to the base layout's, the 171 spare groups included, which carry the same
names at places of its own. The codeword buffer moves with the east edge,
and the profile table and context store move 102.72 and 102.24 um west. The
floorplan note (`doc/`) gives the macro moves with the timing and IR figures
of both outlines, and the run records of r18r, of the releases and of the
trials r27a to r27h and r29a to r29e (`runs/`) the runs.

## Checks

The sign-off command `signoff` is a required tool and the project's sign-off;
only its SIGNOFF PASS signs the design off. The project's own checks cover what
it does not measure: `make scan-sim` shifts a pattern through every scan chain
of the final netlist, `make xcheck` and `make xcheck-netlist` run the RTL and
the final netlist in four states from reset and fail on any unknown control
output, `make measure` holds the final layout to the frozen outline, 49%
utilization and 1.6 to 1 (55% for the reduced outline), names the earliest
and latest registers and reports gated against ungated arrivals, the gates'
lead and the five worst paths with their clocks (the grade to the outline and aspect, its
utilization reported), counts the spare cells apart from the function's and
gives each SRAM's clock lead and worst read and write paths, `make congestion` counts the first global route's
edges over capacity in each frame-buffer channel and draws them, and
`flow/check_floorplan.py` holds the placed design to the floorplan and scan
targets and the spare groups to their count, grid and fixed placement. The stream (`flow/stream.py`) checks that each SRAM in the GDS keeps
its shipped cell tree (`flow/merge_srams.py`), and fails where it does not.
`make views-reduced` and `make views-125` hold the reduced outline's and the
grade's LEF to their die and pin order (`flow/check_views.py`), and
`flow/compare_outlines.py --same-die` holds the grade's pins to the base
layout's. `flow/spare_fix_cost.py` works out the cost of a one-gate metal
fix from the nearest spare group, and stops on a layout without spares;
`--reach` counts the cells beyond a distance from every group and fails if
there is one (`make spare-reach` runs both on each 106 MHz outline, against
200 um and the 0.80 ns kept). For the grade and, since release 1.4, both
106 MHz outlines, `flow/check_gate_enables.py` traces every clock gate's
test enable to `scan_en`, `flow/power_breakdown.py` splits sign-off's power by class and
unit, and `tools/gating_report.py` lists the gates and the ungated registers
by class, each failing on input it cannot read. The routing stage keeps Metal1 0.22 um from every
macro edge, the kit's spacing beside a wide line, which the router does not
hold to a macro's obstruction, and the ECO fails if any signal net is left
nearer (`flow/macro_metal1.tcl`; `make macro-metal1` checks a routed
database alone). Each of these checks
was seen to fail on a bad input (`runs/checks.rst`, `tests/cases/README.rst`).

The reference model's self-test runs in CI with the function
checks (lock, design, bench, mutants and coverage), and for the base outline and the grade each the flow through
placement, the equivalence proof of the placed netlist (scan stitched, held
off) against the RTL and the early sign-off of the placed layout. CI passed
8 steps of 8 in 456 s on commit 1eb7d5e and in 427 s on cb15bc3, and in
489 s on 71ed044 and 430 s on 0a40bb3, in 623 s on 4508dd7 and in 386 s on
67aed76, 382 s on a040395 and 228 s on 92f5979, each beside a release run.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, floorplan note, integration notes for the chip team |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking testbench and its runs |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC of the 106 MHz outlines and that of the 125 MHz grade, each switched by mode (`func`, `shift`) |
| `designs/` | the grade's design file, written from `design.json` by `flow/grade_design.py` |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, stream and view scripts, the pin-order file |
| `tools/` | the tool commands, the synthesis script and the tool versions (`tools/README.rst`) |
| `signoff/` | the sign-off configurations of both outlines and the grade, their shared checks, the locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures and the hand-off manifest of the release run |
| `diag/` | diagnosis scripts of the decks' run time (SRAM cell trees, top-cell shapes, a process-tree sampler); not part of the flow or CI |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform
files in `$FLOW_HOME`, the tools named in `tools/README.rst`, and `signoff`,
the sign-off command, which is a required tool. `$PYTHON_EXE` is a Python
with the `klayout` module. In the release run of 1.3, the three flows took
168, 160 and 209 s from the RTL, and `make signoff-125` 2,281 s with a peak
of 20.9 GB (in that of 1.2, 2,040 s and 20.5 GB). In the release run of 1.1, on 15 cores and
47 GB, `make signoff` took 53 minutes from an empty `build/` (the flow about
7 minutes) with a peak of 20.9 GB over its process tree, and
`make signoff-reduced` 50 minutes with a peak of 21.0 GB.
Run one complete sign-off at a time.

    make ci          # the test command: model self-test, function sign-off, and for the base outline and the grade the flow to placement, equivalence and early sign-off
    make sim TEST=workload
    make place       # synthesis, floorplan, scan, power grid, placement
    make signoff     # to GDS, the complete sign-off and the project's own checks
    make scan-sim xcheck xcheck-netlist measure congestion macro-metal1
    make views       # hand-off views in build/layout/views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, spare list
    make reduced signoff-reduced   # the reduced outline, its comparison with the base and its sign-off
    make views-reduced             # the reduced outline's views, its LEF held to its die and pins
    make synth-125 place-125 layout-125 signoff-125   # the 125 MHz grade: synthesis at 8.0 ns, layout, its comparison with the base and its sign-off
    make measure-125 scan-sim-125 xcheck-netlist-125 views-125   # the grade's own checks and views
    make handoff     # databases and views of both outlines and the grade in build/handoff with a manifest
    make all         # all of the above for both outlines and the grade

`make ci` ends with a line `N passed, N failed, N skipped`; a step that fails
while `signoff/pending` lists it under its own name is printed as a listed
miss and counted as skipped. The tools and their versions are listed in
`tools/README.rst`.
