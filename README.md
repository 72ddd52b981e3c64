# scdma_fec

`scdma_fec` is the forward-error-correction decoder of an eight-channel DOCSIS
2.0 S-CDMA upstream burst receiver, implemented flat in IHP SG13G2 at 106 MHz.
It stores each channel's frame of despread soft symbols in ten 1024x64 frame
buffers, reads completed frames back in mini-slot order, and decodes every
burst through an 8-state TCM Viterbi decoder, a descrambler and a shortened
Reed-Solomon decoder (T from 0 to 16) before the bytes leave to the MAC. An
APB4 slave loads the burst profiles and the channel settings.

![routed layout](runs/layout.png)

The picture is the routed layout of run r18: the frame-buffer bank in the west
half with the registers of its three channels, the profile table and context
store on the north edge and the codeword buffer in the south-east corner. The
wiring over the bank is on Metal5, above the macros' Metal1 to Metal4.

**RTL freeze.** The RTL is frozen at commit 408b0fa; `rtl/` has not changed
since. The outline was fixed at the freeze: a core of 3,744.48 x 2,343.60 um in
a die of 3,784.80 x 2,386.44 um (specification, section Floorplan). Later RTL
changes need a reason from a report, a review or a failing test.

**The design is not signed off.** Every open item stands in `signoff/pending`
with its figure. On the routed base outline (r18) every sign-off check but
the decks passes in both modes at every corner (27 checks, run r18 in parts,
`runs/freeze.rst`). Sign-off's drc and lvs have not ended on this layout:
in each run its own process compared the GDS with the database for about an
hour and then grew past 40 GB without starting the rule deck, and two
complete runs were stopped by the machine's out-of-memory killer at 45 GB.
Both stand in `signoff/pending` with a `tool:` reason. The kit's own DRC deck
stands in for drc (`make kit-drc`): on r18, 29 of its 32 tables ended with no
marker; offgrid ended with 36,864 markers, every one on a Metal1 pin shape
inside the kit's single-port SRAM layouts (1 nm coordinates), which sign-off
takes as black boxes; nwell and angle had not ended. For lvs, `make gds-vs-def` holds the GDS
to the routed database, whose connectivity sign-off's routing check has
passed; no transistor-level comparison has run.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 9.43 ns at slow, 5% OCV, 0.3 ns uncertainty | +0.947 ns at sign-off | r18, a9e3232 |
| Hold | met at slow and fast | +0.072 ns at fast, +0.256 ns at slow | r18, a9e3232 |
| Clocks | slew 150 ps at typical; port registers near the mean arrival | 147 ps; port skew 0.090 ns; insertion 2.68 to 3.39 ns at slow, register skew 0.703 ns | r18, a9e3232, `make measure` |
| Pin slew and load, port buffers | Liberty limits, a buffer at every port | pass | r18, a9e3232 |
| Size | about 33,000 cells, 13 SRAMs | 65,118 cells (10,881 registers), 13 SRAMs | synthesis at 408b0fa |
| Macro area | at least 2,990,000 um2 | 2,990,703 um2 | r18 |
| Utilization, outline | 49%, 1.6 wide to 1 tall, fixed at RTL freeze | 48.95%, 1.598 to 1, core 3,744.48 x 2,343.60 um | r18, `make measure` |
| Frame drain | under 4,400 cycles for 4,096 symbols | 4,190 (workload), every run under 4,400 | testbench at 408b0fa |
| Reed-Solomon latency | at most 150 cycles | 145 | testbench at 408b0fa |
| Burst boundary | at most 8 idle cycles | 3 at most in every run | testbench at 408b0fa |
| Scan | full scan, 8 chains within 10% | 7 chains of 1,360 and one of 1,361, shifted through | scan simulation on r13 and r18 |
| Channel congestion (review R8) | no overflow in the frame-buffer channels | no edge over its capacity; 3 tracks over the router's adjusted capacity in the channels | r18, `make congestion` |
| Routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations | r18, a9e3232 |
| IR drop | 2% per rail | 0.513% on VDD, 0.495% on VSS at 66.0 mW | r18, a9e3232 |
| Sign-off | SIGNOFF PASS in both modes at every corner | 27 checks pass, drc and lvs open (`tool:`): sign-off's decks did not end in any run | r18 in parts, 035991d |
| DRC | no violation | open; stand-in `make kit-drc` (the kit's deck, main rules): 29 of 32 tables with no marker, Metal1 to TopMetal2 and the via rules among them; offgrid: 36,864 markers, all on Metal1 pins inside the kit's single-port SRAMs; nwell and angle not ended | r18, 7251b8e |
| LVS | no violation | open; stand-in `make gds-vs-def`: 414,013 placed cells and every routing, via and pin layer equal to the routed DEF | r18, b810c13 |
| Reduced outline | 55% utilization, east pins moved by the strip | 55.06%; 21 east pins moved by 414.24 um, 187 others in place; setup +1.241 ns, hold +0.113 ns; 28 sign-off checks pass, frozen among them; drc and lvs open as in the base | r18r, 01e49cf and 035991d |

The cell count is 1.97 times the estimate of 33,000 and under the
specification's limit of 66,000; the solver stays at its smallest element
count, E = 11 (run record of r01). The design is flat, so its flat timing is
the level's own timing.

## Reduced outline

The reduced outline gives the east strip of 414.24 um (863 sites) to the
MAC's burst assembler and lays the same netlist out again in a core of
3,330.24 x 2,343.60 um, at 55.06%. Its west, north and south pins keep their
coordinates and its east pins move west by the strip, as the committed
pin-order file (`flow/pin_order.tsv`) gives them; `flow/compare_outlines.py`
shows that only the east pins moved, each by the strip's width. Its scan
chains keep the base outline's order, so sign-off's frozen check finds its
ports, logic and pin order equal to the base layout's. The codeword buffer
moves with the east edge, and the profile table and context store move 78 um
west. The floorplan note (doc/) gives the macro moves with the timing and
IR figures of both outlines, and the run record of r18r (runs/) the runs. The reduced
outline has passed every sign-off check but the decks (28 checks, r18r in
parts); its drc and lvs are open for the same reason as the base outline's.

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
targets. Two stand-ins cover sign-off's decks while those can't end on this
layout: `make kit-drc` runs the kit's own KLayout rule deck (main rules, as
the sign-off configuration sets) on the GDS and fails on any marker, and
`make gds-vs-def` holds the GDS to the routed DEF (every placed cell by
master and placement, and an XOR of each routing, via and port-pin layer),
so that sign-off's routing check (no open, no short in the database) carries
over to the GDS. Neither extracts devices or compares the layout with the
netlist at transistor level, which sign-off's lvs does. The reference model's self-test runs in CI with the function checks,
the flow through placement, the equivalence proof of the placed netlist (scan
stitched, held off) against the RTL and the early sign-off of the placed
layout.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review, floorplan note |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking testbench and its runs |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC, switched by mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, stream and view scripts, the pin-order file |
| `tools/` | the tool commands, the synthesis script and the tool versions (`tools/README.rst`) |
| `signoff/` | the sign-off configurations of both outlines, their shared checks, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform
files in `$FLOW_HOME`, the tools named in `tools/README.rst`, and `signoff`,
the sign-off command, which is a required tool. `$PYTHON_EXE` is a Python
with the `klayout` module. A complete sign-off run needs more than 45 GB of
memory in one process on this layout (two runs on a 47 GB machine without
swap were stopped by its out-of-memory killer); the rest of the sign-off
takes 18 minutes on 12 cores.

    make ci          # the test command: model self-test, function sign-off, flow to placement, equivalence, early sign-off
    make sim TEST=workload
    make place       # synthesis, floorplan, scan, power grid, placement
    make signoff     # to GDS, the complete sign-off and the project's own checks
    make scan-sim xcheck xcheck-netlist measure congestion
    make kit-drc gds-vs-def   # stand-ins for sign-off's drc and lvs
    make views       # hand-off views in build/layout/views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode
    make reduced signoff-reduced   # the reduced outline, its comparison with the base and its sign-off
    make views-reduced handoff     # the reduced outline's views, its LEF held to its die and pins; both outlines' databases and views in build/handoff with a manifest
    make all         # all of the above for both outlines

`make ci` ends with a line `N passed, N failed, N skipped`; a step that fails
while `signoff/pending` lists it under its own name is printed as a listed
miss and counted as skipped. The tools and their versions are listed in
`tools/README.rst`.
