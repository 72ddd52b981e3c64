# scdma_fec

`scdma_fec` is the forward-error-correction decoder of an eight-channel DOCSIS
2.0 S-CDMA upstream burst receiver, implemented flat in IHP SG13G2 at 106 MHz.
It stores each channel's frame of despread soft symbols in ten 1024x64 frame
buffers, reads completed frames back in mini-slot order, and decodes every
burst through an 8-state TCM Viterbi decoder, a descrambler and a shortened
Reed-Solomon decoder (T from 0 to 16) before the bytes leave to the MAC. An
APB4 slave loads the burst profiles and the channel settings.

![routed layout](runs/layout.png)

The picture is the routed base outline of release 1.1: the frame-buffer
bank in the west half with the registers of its three channels, the profile
table and context store on the north edge and the codeword buffer in the
south-east corner. The wiring over the bank is on Metal5, above the macros'
Metal1 to Metal4.

**Release 1.1.** Release 1.1 was built and signed off from commit 1370170
(run record `runs/release_1_1.rst`). From a clean clone with an empty
`build/`, `make signoff` and `make signoff-reduced` rebuilt both outlines
from the RTL and ended in **SIGNOFF PASS** on each, drc and lvs included:
the base outline with 28 checks passed and the reduced outline with 30 (its
frozen check among them). Sign-off's `--release` run, which allows nothing
open and holds the figures to `runs/signoff.csv`, then passed on both (30
and 31 checks, the lock compared on both). Both outlines are signed off. Release 1.1 adds 107
groups of spare cells to each outline for metal-only changes, a clock tree
whose worst clock pin slew is 54.2 ps (base) and 85.2 ps (reduced) at
typical, hold of at least +0.120 ns at every corner, and Metal1 kept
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

**RTL freeze.** The RTL is frozen at commit 408b0fa; `rtl/` has not changed
since. The outline was fixed at the freeze: a core of 3,744.48 x 2,343.60 um in
a die of 3,784.80 x 2,386.44 um (specification, section Floorplan).

## Targets

Every figure is from the release run of commit 1370170 (layouts r22 and
r22r in `runs/README.rst`), unless the row says otherwise.

| Target | Specification | Base outline | Reduced outline |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 28 checks; `make signoff` 3,181 s from an empty `build/`, peak 20.9 GB | SIGNOFF PASS, 30 checks (frozen among them); `make signoff-reduced` 3,002 s, peak 21.0 GB |
| Core clock, setup | 9.43 ns at slow, 5% OCV, 0.3 ns uncertainty; at least +0.80 ns kept for late changes | +1.254 ns | +1.122 ns |
| Hold | met at slow and fast; at least +0.10 ns kept | +0.120 ns at fast, +0.385 ns at slow | +0.127 ns at fast, +0.412 ns at slow |
| Clocks | slew 150 ps at typical (135 ps kept); port registers near the mean arrival | slew 54.2 ps; port skew 0.101 ns at slow | slew 85.2 ps; port skew 0.172 ns at slow |
| Clock insertion, `clk` at slow (`make measure`) | no limit; given for the chip's clock tree | 2.788 to 3.280 ns, register skew 0.492 ns | 2.778 to 3.302 ns, register skew 0.524 ns |
| Pin slew and load, port buffers | Liberty limits, a buffer at every port | pass | pass |
| Size | about 33,000 cells, 13 SRAMs | 65,105 cells (10,881 registers), 13 SRAMs | the same netlist |
| Spare cells (`make measure`) | about 1% of the cells, for metal-only changes | 107 groups, 749 gates and flip-flops and 214 ties (15,920 um2), 200 um grid | the same 107 groups, 187.8 um grid |
| Macro area | at least 2,990,000 um2 | 2,990,703 um2 | 2,990,703 um2 |
| Die area | at most 9,040,000 um2 | 9,032,198 um2 | 8,043,639 um2 |
| Utilization, outline | 49% and 1.6 to 1, fixed at RTL freeze (base); 55% (reduced) | 49.24% with the spares, 1.598 to 1, core 3,744.48 x 2,343.60 um | 55.23% with the spares, 1.421 to 1, core 3,330.24 x 2,343.60 um |
| Frame drain | under 4,400 cycles for 4,096 symbols | 4,190 cycles (workload) | 4,190 |
| Reed-Solomon latency | at most 150 cycles | 145 | 145 |
| Burst boundary | at most 8 idle cycles | 3 at most in every run (testbench at 408b0fa) | the same netlist |
| Scan | full scan, 8 chains within 10% | 7 chains of 1,360 and one of 1,361, shifted through (`make scan-sim`) | the base outline's chains, shifted through |
| Channel congestion (review R8) | no overflow in the frame-buffer channels | no edge over its capacity; 5 tracks over the router's adjusted capacity in the north channel (`make congestion`) | no edge over its capacity; 3 tracks over the adjusted capacity in the north channel, 0 in the others |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 opens, 0 shorts, 0 antenna violations; 0 nets with Metal1 within 0.22 um of a macro | the same |
| IR drop | 2% per rail | 0.5195% on VDD, 0.505% on VSS at 67.7 mW | 0.4937% on VDD, 0.4873% on VSS at 66.3 mW |
| DRC | no violation | PASS, 0 violations (590 rules, SRAMs as black boxes), 2,701 s | PASS, 0 violations, 2,586 s |
| LVS | no violation | PASS, 414,758 instances, 80,630 nets, 210 ports, 2,572 s | PASS, 346,529 instances, 79,408 nets, 210 ports, 2,512 s |
| Reduced outline | east strip of 863 sites to the MAC; west, north and south pins in place | | 21 east pins moved by 414.24 um, 187 others in place (`flow/compare_outlines.py`); its LEF view holds the reduced die and pins (`make views-reduced`) |

The cell count is 1.97 times the estimate of 33,000 and under the
specification's limit of 66,000; the solver stays at its smallest element
count, E = 11 (run record of r01). The design is flat, so its flat timing is
the level's own timing.

## Open items

Nothing that sign-off checks is open. These are left out of it, or weaker
than a full check, and stay with the chip team or a later release:

- The kit's SRAMs are black boxes to sign-off's drc and lvs. A flat run of
  the kit's own DRC deck over the chip will report 12,288
  `metal1_pin_Offgrid` markers inside the block's twelve single-port SRAMs,
  1,024 in each, which the kit's shipped SRAM layouts carry themselves (run
  record of r19, `runs/decks.rst`).
- The decks ran without the kit's extra rules (sign-off's choice for a design
  of over 10,000 cells) and without density; the block carries no metal density fill, which the
  chip adds if it needs it.
- The rtl check's proof rests on 20,000 random cycles for 1 of its 36,442
  compare points (`u_seq.s_lk[7]`); equivalence is proved with `scan_en` at 0
  only, and no test patterns have been generated.
- The IR-drop figures hold for a chip grid that feeds both ends of every
  TopMetal1 strap; the split of the 2% between block and chip is the block's
  assumption (integration notes, section Power).
- The base outline's record run compared no lock: a link on the build
  machine that points sign-off to the specification's locked limits was
  broken during that run, and it reported lock as not applicable. The
  reduced outline's record run and both `--release` runs compared it and
  passed (run record of release 1.1).
- A spare flip-flop used by a metal fix is not in a scan chain.

## Reduced outline

The reduced outline gives the east strip of 414.24 um (863 sites) to the
MAC's burst assembler and lays the same netlist out again in a core of
3,330.24 x 2,343.60 um, at 55.23% with the spares. Its west, north and south pins
keep their coordinates and its east pins move west by the strip, as the
committed pin-order file (`flow/pin_order.tsv`) gives them;
`flow/compare_outlines.py` shows that only the east pins moved, each by the
strip's width. Its scan chains keep the base outline's order, so sign-off's
frozen check finds its ports, logic and pin order equal to the base
layout's, the spare groups included, which carry the same names on a grid of
their own. The codeword buffer moves with the east edge, and the profile
table and context store move 78 um west. The floorplan note (`doc/`) gives
the macro moves with the timing and IR figures of both outlines, and the
run records of r18r and of the releases (`runs/`) the runs.

## Checks

The sign-off command `signoff` is a required tool and the project's sign-off;
only its SIGNOFF PASS signs the design off. The project's own checks cover what
it does not measure: `make scan-sim` shifts a pattern through every scan chain
of the final netlist, `make xcheck` and `make xcheck-netlist` run the RTL and
the final netlist in four states from reset and fail on any unknown control
output, `make measure` holds the final layout to the frozen outline, 49%
utilization and 1.6 to 1, and counts the spare cells apart from the
function's, `make congestion` counts the first global route's
edges over capacity in each frame-buffer channel and draws them, and
`flow/check_floorplan.py` holds the placed design to the floorplan and scan
targets and the spare groups to their count, grid and fixed placement. The stream (`flow/stream.py`) checks that each SRAM in the GDS keeps
its shipped cell tree (`flow/merge_srams.py`), and fails where it does not.
`make views-reduced` holds the reduced outline's LEF to its die and pin order
(`flow/check_views.py`). The routing stage keeps Metal1 0.22 um from every
macro edge, the kit's spacing beside a wide line, which the router does not
hold to a macro's obstruction, and the ECO fails if any signal net is left
nearer (`flow/macro_metal1.tcl`; `make macro-metal1` checks a routed
database alone). Each of these checks
was seen to fail on a bad input (`runs/checks.rst`, `tests/cases/README.rst`).

The reference model's self-test runs in CI with the function
checks, the flow through placement, the equivalence proof of the placed
netlist (scan stitched, held off) against the RTL and the early sign-off of
the placed layout.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, floorplan note, integration notes for the chip team |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking testbench and its runs |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC, switched by mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, stream and view scripts, the pin-order file |
| `tools/` | the tool commands, the synthesis script and the tool versions (`tools/README.rst`) |
| `signoff/` | the sign-off configurations of both outlines, their shared checks, the locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures and the hand-off manifest of the release run |
| `diag/` | diagnosis scripts of the decks' run time (SRAM cell trees, top-cell shapes, a process-tree sampler); not part of the flow or CI |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform
files in `$FLOW_HOME`, the tools named in `tools/README.rst`, and `signoff`,
the sign-off command, which is a required tool. `$PYTHON_EXE` is a Python
with the `klayout` module. In the release run of 1.1, on 15 cores and
47 GB, `make signoff` took 53 minutes from an empty `build/` (the flow about
7 minutes) with a peak of 20.9 GB over its process tree, and
`make signoff-reduced` 50 minutes with a peak of 21.0 GB.
Run one complete sign-off at a time.

    make ci          # the test command: model self-test, function sign-off, flow to placement, equivalence, early sign-off
    make sim TEST=workload
    make place       # synthesis, floorplan, scan, power grid, placement
    make signoff     # to GDS, the complete sign-off and the project's own checks
    make scan-sim xcheck xcheck-netlist measure congestion macro-metal1
    make views       # hand-off views in build/layout/views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, spare list
    make reduced signoff-reduced   # the reduced outline, its comparison with the base and its sign-off
    make views-reduced handoff     # the reduced outline's views, its LEF held to its die and pins; both outlines' databases and views in build/handoff with a manifest
    make all         # all of the above for both outlines

`make ci` ends with a line `N passed, N failed, N skipped`; a step that fails
while `signoff/pending` lists it under its own name is printed as a listed
miss and counted as skipped. The tools and their versions are listed in
`tools/README.rst`.
