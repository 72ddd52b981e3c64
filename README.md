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

The picture is the routed base outline of release 1.6 (the 125 MHz grade's
is `runs/layout_125.png`): the frame-buffer
bank in the west half with the registers of its three channels, the profile
table and context store on the north edge and the codeword buffer in the
south-east corner. The wiring over the bank is on Metal5, above the macros'
Metal1 to Metal4.

**Release 1.6.** Release 1.6 repairs two faults of release 1.5's RTL:
behind east back-pressure the Reed-Solomon search tested the last positions
of one codeword with the next codeword's T, so a T = 0 codeword could leave
flagged uncorrectable, and a frame period that lost its first spreading
interval was not counted as lost, so a saved burst was restored across it
(design review, rows p8 and p9). Each has a case in the bench that failed
before its repair. All three levels were laid out again from the new netlist
and signed off from a clean clone of commit c34c079 (run record
`runs/release_1_6.rst`): `make signoff`, `make signoff-reduced` and
`make signoff-125` with `--record` ended in **SIGNOFF PASS** with 29, 30
and 29 checks (runs r32, r32r and r32g). The reduced outline's first layout
from the new netlist filled 55.54% of its core, over the 55.0 to 55.5% of
its configuration, so its strip was sized again by the specification's rule
and is now 879 sites (421.92 um) for a die of 3,362.88 x 2,386.44 um,
16.8 um wider than in releases 1.4 and 1.5; it fills 55.04%. The 106 MHz
flows now size up clock tree drivers whose loads see more than 0.255 ns of
slew, which changed only the reduced outline. Sign-off's `--release` run
then passed on all three (30, 31 and 30 checks, the lock and the recorded
figures compared on each). In the grade one standard cell lies 206.6 um
from a spare group, against the aim of 200 um. `make handoff` wrote the
hand-off folder of all three layouts (`runs/handoff_manifest.tsv`). CI
(`.ci/run`, empty `HOME`) passed 8 steps of 8 in 324 s on bec1855 and
388 s on 8ded7cb.
What stays open is listed under Open items.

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
steps of 8 in 386 s on 67aed76, 382 s on a040395 and 228 s on 92f5979.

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
3,784.80 x 2,386.44 um (specification, section Floorplan). Releases 1.5
and 1.6 change the RTL for nine faults found at the ports (design review,
sections Release 1.5 and the RTL repairs, and Release 1.6 and two further
RTL repairs), and the base outline keeps the frozen outline.

## Targets

Figures are from the release runs of 1.6, commit c34c079 (layouts r32, r32r
and r32g, `runs/release_1_6.rst`), with release 1.5's (r30, r30r and r30j)
after them where they changed, unless the row says otherwise. Where the grade's specification differs, it is given after a
semicolon.

| Target | Specification | Base outline, 106 MHz | Reduced outline, 106 MHz | 125 MHz grade |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 checks, drc and lvs included; `make signoff` 1,595 s from an empty `build/` (r32), and `--release` with 30; r30 29 checks | SIGNOFF PASS, 30 checks, frozen among them; `make signoff-reduced` 1,362 s after the base outline (r32r), and `--release` with 31; r30r 30 checks | SIGNOFF PASS, 29 checks, drc and lvs included; `make signoff-125` 1,623 s after the base outline (r32g), and `--release` with 30; r30j 29 checks |
| Core clock, setup | 9.43 ns at slow, 5% OCV, 0.3 ns uncertainty; at least +0.80 ns kept. Grade: 8.0 ns, at least +0.40 ns kept | +1.356 ns (`sym_i[6]` into `u_ingress.in_i[6]`); r30 +0.845 ns | +1.216 ns (`sym_chan[0]` into `u_ingress.in_chan[0]`); r30r +1.231 ns | +0.659 ns (`u_seq.dq_rd_ptr[2]` into `u_seq.desc_ready`); r30j +0.740 ns |
| Hold | met at slow and fast in both modes; at least +0.10 ns kept | +0.125 ns at fast, +0.330 ns at slow, both modes; r30 +0.118 and +0.338 ns | +0.125 ns at fast, +0.378 ns at slow, both modes; r30r +0.122 and +0.369 ns | +0.110 ns at fast, +0.341 ns at slow, both modes; r30j +0.114 and +0.305 ns |
| Clock pin slew, worst over every clock pin, macros included | 150 ps at typical (135 ps kept) | 80.8 ps at `u_fb4.u_sram/A_CLK` (`make measure`); sign-off's register pins 73.3 ps; r30 108.2 and 66.1 ps | 94.0 ps at the gate `clockgate$_845/CLK` (`make measure`); sign-off's register pins 62.0 ps; r30r 81.0 and 76.9 ps | 102.9 ps at the gate `clockgate$_652/CLK` (`make measure-125`); sign-off's register pins 63.4 ps; r30j 98.7 and 68.9 ps |
| Power on the workload at typical (sign-off) | at most 47.4 mW (base) and 46.4 mW (reduced), 30% below release 1.1; grade: at most 55.3 mW, 30% below release 1.2 | 41.1 mW (at most 47.4 mW): sequential 18.4, clock network 16.4 (gates 1.6), combinational 2.9, SRAMs 3.4, leakage 0.03; r30 41.2 mW | 39.7 mW (at most 46.4 mW): sequential 18.4, clock network 15.0 (gates 1.6), combinational 2.9, SRAMs 3.4, leakage 0.03; r30r 40.1 mW | 47.5 mW (at most 55.3 mW): sequential 21.5, clock network 17.8 (gates 1.9), combinational 4.1, SRAMs 4.0, leakage 0.03; r30j 48.5 mW |
| Clock gates | synthesis gates with a test enable on `scan_en`, every register shifting | 863 (849 of synthesis, 3 to 8 bits, and the rtl's 14) before 7,928 registers; every test enable on the scan enable tree (`flow/check_gate_enables.py`); r30 864 before 7,930 | the same netlist: 863 before 7,928 registers, every test enable on the scan enable tree | 863 (849 of synthesis and the rtl's 14) before 7,928 registers; every test enable on the scan enable tree; r30j 864 before 7,930 |
| Port register skew | within 0.5 ns of the mean arrival on `clk` | 0.114 ns at slow; r30 0.155 ns | 0.112 ns at slow; r30r 0.210 ns | 0.108 ns at slow; r30j 0.352 ns |
| Clock insertion, `clk` at slow (`make measure`) | no limit; given for the chip's clock tree | 2.855 to 3.388 ns, register skew 0.533 ns; gated registers' mean 0.029 ns before the ungated (0.048 ns at fast); r30 2.847 to 3.562 ns, 0.715 ns | 2.564 to 2.905 ns, register skew 0.341 ns; gated registers' mean 0.046 ns before the ungated (0.029 ns at fast); r30r 2.871 to 3.548 ns, 0.676 ns | 2.377 to 3.336 ns, register skew 0.960 ns; gated registers' mean 0.034 ns before the ungated (0.029 ns at fast); r30j 2.327 to 2.936 ns, 0.610 ns |
| Transition, load and fanout | Liberty limits, a buffer at every port. Grade: 0.64 ns on every net | pass | pass | pass (19 of 19 items, worst 0.506 ns) |
| Size | about 33,000 cells, 13 SRAMs; the size check allows 1.5 times the plan of 33,000 (49,500) | 51,319 cells synthesized at 9.43 ns with clock gates (sign-off's count; 11,170 registers), 48,307 without buffers and ties (size check); 66,770 placed with the spares apart; r30 51,397, 48,461 and 68,945 | the same netlist; 66,050 placed with the spares apart; r30r 67,224 | 51,076 cells synthesized at 8.0 ns with clock gates, 48,309 without buffers and ties (size check); 81,206 placed with the spares apart; r30j 51,165, 48,812 and 79,959 |
| Spare cells (`make measure`) | about 1% of the cells, for metal-only changes | 171 groups: the grid's 107 on its 200 um grid and 64 for reach (1,197 gates and flip-flops and 342 ties, 25,442 um2) | the same 171 groups under the same names: the grid's 107 on a 187.1 um grid and 64 for reach, each outline's own places | the base outline's 107 groups at the same places and 61 of its own (168 groups, 1,512 cells, 24,995 um2); r30j 167 groups |
| Setup reserve for a metal fix (`flow/spare_fix_cost.py`) | a one-gate fix from the nearest spare group within the reserve: 0.80 ns kept at 106 MHz, 0.40 ns in the grade | 0.80 ns kept: every standard cell within 200 um of a group (farthest 198.3 um); the five worst paths' cells at most 146.1 um from a group, a fix of at most 0.541 ns (XOR2) | 0.80 ns kept: every standard cell within 200 um of a group (farthest 198.0 um); the five worst paths' cells at most 140.1 um from a group, a fix of at most 0.525 ns | 0.40 ns kept for an inverter or buffer fix everywhere; one standard cell, `_057077_` (sg13g2_inv_2) in the west band, lies 206.6 um from a group, where a NAND2 fix costs 0.410 ns; the five worst paths' cells at most 166.1 um from a group, a fix of at most 0.594 ns inside the path's +0.659 ns (`flow/spare_fix_cost.py` by hand on r32g's DEF) |
| Macro area | at least 2,990,000 um2 | 2,990,703 um2 | 2,990,703 um2 | 2,990,703 um2 |
| Die area | at most 9,040,000 um2 | 9,032,198 um2 | 8,025,311 um2 (3,362.88 x 2,386.44 um); 7,985,219 um2 in 1.4 and 1.5 | 9,032,198 um2, the base die |
| Utilization, outline | 49% and 1.6 to 1, fixed at RTL freeze (base); 55% (reduced, 55.0 to 55.5% in its configuration). Grade: reported | 48.94% with the spares, 1.598 to 1, core 3,744.48 x 2,343.60 um; r30 49.09% | 55.04% with the spares, 1.418 to 1, core 3,322.56 x 2,343.60 um (a strip of 879 sites); r30r 55.45% at 914 sites | 50.62% with the spares, the base core; r30j 50.65% |
| Pins | the base outline's (reduced: east pins move with the edge) | 0 of 208 pins moved: the pins come from `flow/pin_order.tsv`, and `flow/pin_order.py` on r32's routed DEF writes the same pin lines | 21 east pins moved by 421.92 um, 187 others in place (`flow/compare_outlines.py`) | 0 of 208 pins moved against r32 (`flow/compare_outlines.py --same-die`) |
| Frame drain | under 4,400 cycles for 4,096 symbols | 4,190 cycles (workload); at most 4,399 in the bench's cases of short codewords and of 128-code runs at 41 Msym/s | 4,190 | 4,190 (workload at 8.0 ns) |
| Reed-Solomon latency | at most 150 cycles | 150 (workload) | 150 | 150 |
| Burst boundary | at most 8 idle cycles that the sequencer causes, 4 with the next descriptor queued | held by the RTL's assertion in every run; `PERF_BOUNDARY_MAX`, which also counts holds by the decoder and the east port, 0 on the workload and at most 4 on the 128-code runs | the same netlist | the same RTL |
| Scan | full scan, 8 chains within 10% | 6 chains of 1,396 and two of 1,397, shifted through (`make scan-sim`) | the base outline's chains, shifted through | 6 chains of 1,396 and two of 1,397 of its own, shifted through (`make scan-sim-125`) |
| Channel congestion (review R8) | no overflow in the frame-buffer channels | 1 gcell edge over the router's adjusted capacity by 1 track at the first global route, in the north channel (`make congestion`); routing clean; r30 12 edges by 13 tracks, 8 in the north channel | 15 gcell edges over the adjusted capacity by 17 tracks, 10 of them in the north channel and 4 in the middle; routing clean; r30r 5 edges by 5 tracks | 31 gcell edges over the adjusted capacity by 33 tracks, 30 of them in the middle channel (`make congestion-125`); routing clean; r30j none |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 opens, 0 shorts, 0 antenna violations; 0 nets with Metal1 within 0.22 um of a macro | the same | the same |
| IR drop | 2% per rail | 0.3540% on VDD, 0.3103% on VSS at 41.1 mW; r30 0.3451% and 0.3234% at 41.2 mW | 0.3791% on VDD, 0.2654% on VSS at 39.7 mW; r30r 0.3292% and 0.2603% at 40.1 mW | 0.4081% on VDD, 0.3628% on VSS at 47.5 mW; r30j 0.4258% and 0.3889% at 48.5 mW |
| DRC | no violation | PASS, 0 violations (590 rules, SRAMs as black boxes), 1,345 s into the run | PASS, 0 violations, 1,094 s into the run | PASS, 0 violations, 1,345 s into the run |
| LVS | no violation | PASS, 395,999 instances, 69,273 nets, 210 ports | PASS, 327,449 instances, 68,553 nets, 210 ports | PASS, 405,254 instances, 83,686 nets, 210 ports |

The specification plans 33,000 cells, and sign-off's size check allows 1.5
times that, 49,500 cells without buffers and ties. Release 1.6 counts 48,307
for the check (1.46 times the plan) and 51,319 by sign-off's count (1.56
times) at 9.43 ns, and the grade 48,309 and 51,076 at 8.0 ns; the solver stays at
its smallest element count, E = 11 (run record of r01). The design is flat, so its flat timing is
the level's own timing. Sign-off's clocks check counts register clock pins
only; the worst over every clock pin comes from `make measure`, whose
extraction is the flow's own.

## Open items

Nothing that sign-off checks is open. These are left out of it, weaker than
a full check, or weaknesses seen in the work on releases 1.5 and 1.6, and stay with
the chip team or a later release:

- The kit's SRAMs are black boxes to sign-off's drc and lvs. A flat run of
  the kit's own DRC deck over the chip will report 12,288
  `metal1_pin_Offgrid` markers inside the block's twelve single-port SRAMs,
  1,024 in each, which the kit's shipped SRAM layouts carry themselves (run
  record of r19, `runs/decks.rst`).
- The decks ran without the kit's extra rules (sign-off's choice for a design
  of over 10,000 cells) and without density; the block carries no metal
  density fill, which the chip adds if it needs it.
- The rtl check's proof rests on 20,000 random cycles for 17 of its 37,309
  compare points, the solver's accumulator `u_rs.u_solver.acc`, on both
  106 MHz outlines (r32 and r32r), and for 15 of them on the grade (r32g); its 64 random runs of 20,000
  cycles found no difference, and the equivalence check against the
  synthesized netlist proved every register. Equivalence is proved with
  `scan_en` at 0 only, and no test patterns have been generated.
- The IR-drop figures hold for a chip grid that feeds both ends of every
  TopMetal1 strap; the split of the 2% between block and chip is the block's
  assumption (integration notes, section Power).
- A spare flip-flop used by a metal fix is not in a scan chain.
- Every standard cell of both 106 MHz outlines lies within 200 um of a
  spare group, and a one-gate fix of any kind from 200 um costs at most
  0.685 ns (XOR2, `flow/spare_fix_cost.py`) against the 0.80 ns kept at
  106 MHz; the five worst paths' cells lie at most 146.1 um (base) and
  140.1 um (reduced) from a group (0.541 and 0.525 ns). The 171 spare
  flip-flops of each outline run on the clock, 1.84 mW of the base
  outline's 41.1 mW with their share of the tree (r32). The farthest point
  of cell area, at (990.2, 22.7) um in the base outline, lies 552.3 um from
  a group, with no standard cell near it. The grade's 0.40 ns reserve covers
  an inverter or buffer fix anywhere but not a NOR2, MUX2 or XOR2 at the
  farthest cells (specification, section The 125 MHz grade).
- In the grade (r32g) one standard cell, the inverter `_057077_` at
  (136.3, 801.4) um in the west band, lies 206.6 um from its nearest spare
  group (`spare_152`), against the aim of 200 um. A fix there costs
  0.337 ns for an inverter and 0.387 ns for a buffer, inside the 0.40 ns
  reserve, and 0.410 ns for a NAND2, just over it. The grade's spare reach
  is not a step of `make signoff-125`; it was run by hand on r32g's DEF
  after the release run, and the grade was not laid out again for it.
- The clock gating of every level was chosen on the one workload that
  sign-off runs: the rule for the fewest bits and the list of busy
  registers kept ungated come from its activity (specification, Clock
  gating). In the netlist of release 1.6, 663 registers with an enable keep
  their multiplexer without a reason that synthesis reports, 448 of them the
  channels' page registers `u_ingress.chan[*].pages`; their cause was not
  found. Two gates of the new solver's control registers (`iter`,
  `first_iter` and `t_q`) open in 0.961 and 0.941 of the clocks, above the
  duty at which their gate pays; the busy list was not measured again for
  the new solver (`make gating-report`, r32).
- The 106 MHz synthesis is told a gate's clock lead of 0.82 ns; the gates of
  r32 and r32r lead their registers by up to 0.834 and 0.858 ns at slow.
  Every gate's enable meets the gate's setup with at least 2.006 ns to spare
  at slow, so no enable lies in the difference, and the netlist was not
  synthesized again.
- Register skew at slow is 0.533 ns (base) and 0.341 ns (reduced) in
  release 1.6, against 0.715 and 0.676 ns in 1.5. The grade's rose to
  0.960 ns (0.610 ns in r30j): its latest register,
  `u_pool.pair1_west[2]`, takes the clock at 3.336 ns against a mean of
  2.553 ns; the cause in its tree was not looked for in this release. Port
  register skew (0.108 ns) and hold (+0.110 ns at fast) stay within their
  bars.
- The first global route puts tracks over the router's adjusted capacity in
  the frame-buffer channels, against review R8's aim of none: 1 in the north
  channel of the base outline (r32), 10 in the north and 4 in the middle
  channel of the reduced outline (r32r), and 30 in the middle channel of
  the grade (r32g, none in r30j). The routes are clean.
- The reduced outline's utilization moves with the number of hold buffers,
  which changes by hundreds between layouts of one netlist (2,854 to 4,890
  in the trials of release 1.6), so a later netlist can land outside the
  55.0 to 55.5% band with the same strip; release 1.6 moved the strip from
  914 to 879 sites for that reason (run record of release 1.6), so the
  reduced die is 16.8 um wider than in releases 1.4 and 1.5.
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
- A frame period of which not one symbol arrives leaves no trace at the
  ports: no tag wrap advances the frame number and no symbol is dropped, so
  a burst saved before it is restored by the frame after it. A period that
  loses only its first spreading interval is counted as lost through the
  symbols that ingress drops in hunt.
- The `stalled` case reaches the search's hand-over behind east stalls by
  its timing: `out_ready` high in one cycle of four keeps the decoder
  behind the reader. It tests a T = 0 codeword after a T = 2 one and the
  reverse, under that pattern only; a change of the search's depth could
  move the window it relies on.
- The `backpressure` run goes through the `park` case a second time under
  the stalls that follow on from the first, since one mutant of the grade's
  draw (`'!abandon' stuck at 1` in `u_rs.syn_take`, `rtl/rs_decoder.v`)
  survived a single pass at 8.0 ns in release 1.5. The grade's mutants check
  in r32g caught 50 of 50, but the catch of that mutant rests on the stall
  pattern reaching a park while the syndrome unit is inside an earlier
  codeword, about 7 times in 8 a pass, not on a case built for it.
- The bench stops a run at 20 errors, so a failing case can hide the cases
  after it in the same run; `+test=NAME +case=CASE` runs a case alone. The
  `boundary` case fails only through the RTL's assertion, and the staging
  sweep of `reset_core` runs at one phase of `clk` against `pclk`. The
  `shrink` case checks the page return of three-page frames only.
- The grade's synthesis is told a gate lead of 0.73 ns; the gates of r32g
  lead their registers by up to 0.859 ns at slow, and every enable meets its
  gate's setup with 1.421 ns to spare.
- The grade's repair aims at 0.55 ns of setup to keep the 0.40 ns reserve
  (r32g +0.659 ns), keeps a quarter of its 0.64 ns transition limit in hand
  and repairs slew again after the eco's legalization, since its first
  release run of 1.5 (r30g) left two pins at 0.641 and 0.657 ns. The grade's
  168 spare flip-flops run on the clock, 1.87 mW of its 47.5 mW with their
  share of the tree (r32g).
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

The reduced outline gives the east strip of 421.92 um (879 sites since
release 1.6; 438.72 um and 914 sites in 1.4 and 1.5, 414.24 um and 863 sites
in 1.1) to the MAC's burst assembler and lays the same netlist out again in
a core of 3,322.56 x 2,343.60 um, at 55.04% with the spares (r32r). The strip is sized from a trial of the reduced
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
and the profile table and context store move 85.92 and 85.44 um west. The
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
In the release run of 1.6, `make signoff` took 1,595 s from an empty
`build/`, then `make signoff-reduced` 1,362 s and `make signoff-125`
1,623 s, with peaks of 10.6, 11.7 and 10.8 GB.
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
