# scdma_fec

`scdma_fec` is the forward-error-correction decoder of an eight-channel DOCSIS
2.0 S-CDMA upstream burst receiver, implemented flat in IHP SG13G2 at 106 MHz.
It stores each channel's frame of despread soft symbols in ten 1024x64 frame
buffers, reads completed frames back in mini-slot order, and decodes every
burst through an 8-state TCM Viterbi decoder, a descrambler and a shortened
Reed-Solomon decoder (T from 0 to 16) before the bytes leave to the MAC. An
APB4 slave loads the burst profiles and the channel settings.

![routed layout](runs/layout.png)

The picture is the routed base outline of the release run: the frame-buffer
bank in the west half with the registers of its three channels, the profile
table and context store on the north edge and the codeword buffer in the
south-east corner. The wiring over the bank is on Metal5, above the macros'
Metal1 to Metal4.

**Release 1.0.** Release 1.0 is the commit that carries this paragraph,
tagged `v1.0` in this repository. Its figures come from the release run of
commit 1296112 (run record `runs/release.rst`): from a clean
clone with an empty `build/`, `make signoff` and `make signoff-reduced`
rebuilt both outlines from the RTL and ended in **SIGNOFF PASS** on each,
the base outline with 29 checks passed and the reduced outline with 30
(its frozen check among them), drc and lvs included. Sign-off's
`--release` run, which allows nothing open and holds the figures to
`runs/signoff.csv`, then passed on both (30 and 31 checks). Both outlines
are signed off. The commits after 1296112 change only documents, run records,
the layout pictures and `runs/signoff.csv` that the run wrote, not the RTL,
constraints, flow, tools or sign-off configuration. A first release run, of
937e9a8, had passed the base outline and failed the reduced outline's drc on
one Metal1 wire 0.18 um from an SRAM edge; the ECO now keeps Metal1 0.22 um
from every macro (run record of the release runs). `signoff/pending` is
empty: no item of the sign-off is open. What sign-off leaves out, and what the chip team takes up, is listed under
Open items below and in the integration notes (`doc/integration.rst`,
section Known items).

**RTL freeze.** The RTL is frozen at commit 408b0fa; `rtl/` has not changed
since. The outline was fixed at the freeze: a core of 3,744.48 x 2,343.60 um in
a die of 3,784.80 x 2,386.44 um (specification, section Floorplan).

## Targets

Every figure is from the release run of commit 1296112 (layouts r20 and
r20r in `runs/README.rst`), unless the row says otherwise.

| Target | Specification | Base outline | Reduced outline |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 checks; `make signoff` 2,821 s from an empty `build/`, peak 20.7 GB | SIGNOFF PASS, 30 checks (frozen among them); `make signoff-reduced` 3,002 s, peak 20.7 GB |
| Core clock, setup | 9.43 ns at slow, 5% OCV, 0.3 ns uncertainty | +0.947 ns | +1.241 ns |
| Hold | met at slow and fast | +0.072 ns at fast, +0.256 ns at slow | +0.113 ns at fast, +0.343 ns at slow |
| Clocks | slew 150 ps at typical; port registers near the mean arrival | slew 147.1 ps; port skew 0.090 ns at slow | slew 124.8 ps; port skew 0.138 ns at slow |
| Clock insertion, `clk` at slow (`make measure`) | no limit; given for the chip's clock tree | 2.684 to 3.387 ns, register skew 0.703 ns | 2.731 to 3.255 ns, register skew 0.523 ns |
| Pin slew and load, port buffers | Liberty limits, a buffer at every port | pass | pass |
| Size | about 33,000 cells, 13 SRAMs | 65,105 cells (10,881 registers), 13 SRAMs | the same netlist |
| Macro area | at least 2,990,000 um2 | 2,990,703 um2 | 2,990,703 um2 |
| Die area | at most 9,040,000 um2 | 9,032,198 um2 | 8,043,639 um2 |
| Utilization, outline | 49% and 1.6 to 1, fixed at RTL freeze (base); 55% (reduced) | 48.95%, 1.598 to 1, core 3,744.48 x 2,343.60 um | 55.06%, 1.421 to 1, core 3,330.24 x 2,343.60 um |
| Frame drain | under 4,400 cycles for 4,096 symbols | 4,190 cycles (workload) | 4,190 |
| Reed-Solomon latency | at most 150 cycles | 145 | 145 |
| Burst boundary | at most 8 idle cycles | 3 at most in every run (testbench at 408b0fa) | the same netlist |
| Scan | full scan, 8 chains within 10% | 7 chains of 1,360 and one of 1,361, shifted through (`make scan-sim`) | the base outline's chains, shifted through |
| Channel congestion (review R8) | no overflow in the frame-buffer channels | no edge over its capacity; 3 tracks over the router's adjusted capacity in the north channel (`make congestion`) | no edge over its capacity; 11, 139 and 8 tracks over the adjusted capacity in the south, middle and north channels |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 opens, 0 shorts, 0 antenna violations | 0 router violations, 0 opens, 0 shorts, 0 antenna violations |
| IR drop | 2% per rail | 0.5125% on VDD, 0.4948% on VSS at 66.0 mW | 0.5028% on VDD, 0.4978% on VSS at 66.2 mW |
| DRC | no violation | PASS, 0 violations (590 rules, SRAMs as black boxes), 2,430 s | PASS, 0 violations, 2,735 s |
| LVS | no violation | PASS, 414,013 instances, 78,699 nets, 210 ports, 2,398 s | PASS, 346,561 instances, 78,775 nets, 210 ports, 2,671 s |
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
- Two margins are thin in the base outline: clock pin slew 147.1 ps against
  150 and hold +0.072 ns at fast. The run record of the release gives what
  to try first if a late change takes either over.

## Reduced outline

The reduced outline gives the east strip of 414.24 um (863 sites) to the
MAC's burst assembler and lays the same netlist out again in a core of
3,330.24 x 2,343.60 um, at 55.06%. Its west, north and south pins
keep their coordinates and its east pins move west by the strip, as the
committed pin-order file (`flow/pin_order.tsv`) gives them;
`flow/compare_outlines.py` shows that only the east pins moved, each by the
strip's width. Its scan chains keep the base outline's order, so sign-off's
frozen check finds its ports, logic and pin order equal to the base
layout's. The codeword buffer moves with the east edge, and the profile
table and context store move 78 um west. The floorplan note (`doc/`) gives
the macro moves with the timing and IR figures of both outlines, and the
run records of r18r and of the release (`runs/`) the runs.

## Checks

The sign-off command `signoff` is a required tool and the project's sign-off;
only its SIGNOFF PASS signs the design off. The project's own checks cover what
it does not measure: `make scan-sim` shifts a pattern through every scan chain
of the final netlist, `make xcheck` and `make xcheck-netlist` run the RTL and
the final netlist in four states from reset and fail on any unknown control
output, `make measure` holds the final layout to the frozen outline, 49%
utilization and 1.6 to 1, `make congestion` counts the first global route's
edges over capacity in each frame-buffer channel and draws them, and
`flow/check_floorplan.py` holds the placed design to the floorplan and scan
targets. The stream (`flow/stream.py`) checks that each SRAM in the GDS keeps
its shipped cell tree (`flow/merge_srams.py`), and fails where it does not.
`make views-reduced` holds the reduced outline's LEF to its die and pin order
(`flow/check_views.py`). The ECO fails if any signal net keeps Metal1 nearer
than 0.22 um to a macro edge, the kit's spacing beside a wide line, which
the router does not hold to a macro's obstruction (`flow/macro_metal1.tcl`;
`make macro-metal1` checks a routed database alone). Each of these checks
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
with the `klayout` module. In the release run, on 15 cores and 47 GB,
`make signoff` took 47 minutes from an empty `build/` (the flow about
6 minutes, the complete sign-off about 41) with a peak of 20.7 GB over its
process tree, and `make signoff-reduced` 50 minutes with the same peak.
Run one complete sign-off at a time.

    make ci          # the test command: model self-test, function sign-off, flow to placement, equivalence, early sign-off
    make sim TEST=workload
    make place       # synthesis, floorplan, scan, power grid, placement
    make signoff     # to GDS, the complete sign-off and the project's own checks
    make scan-sim xcheck xcheck-netlist measure congestion macro-metal1
    make views       # hand-off views in build/layout/views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode
    make reduced signoff-reduced   # the reduced outline, its comparison with the base and its sign-off
    make views-reduced handoff     # the reduced outline's views, its LEF held to its die and pins; both outlines' databases and views in build/handoff with a manifest
    make all         # all of the above for both outlines

`make ci` ends with a line `N passed, N failed, N skipped`; a step that fails
while `signoff/pending` lists it under its own name is printed as a listed
miss and counted as skipped. The tools and their versions are listed in
`tools/README.rst`.
