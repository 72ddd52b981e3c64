# scdma_fec

`scdma_fec` is the forward-error-correction decoder of an eight-channel DOCSIS
2.0 S-CDMA upstream burst receiver, implemented flat in IHP SG13G2 at 106 MHz.
It stores each channel's frame of despread soft symbols in ten 1024x64 frame
buffers, reads completed frames back in mini-slot order, and decodes every
burst through an 8-state TCM Viterbi decoder, a descrambler and a shortened
Reed-Solomon decoder (T from 0 to 16) before the bytes leave to the MAC. An
APB4 slave loads the burst profiles and the channel settings.

![routed layout](runs/layout.png)

The picture is the routed layout of run r12: the frame-buffer bank in the west
half with the registers of its three channels, the profile table and context
store on the north edge and the codeword buffer in the south-east corner. The
wiring over the bank is on Metal5, above the macros' Metal1 to Metal4.

**The design is not signed off.** It routes with no router violation, but the
complete sign-off has not run to its end, and its timing group still fails
on r12 by 18 ps of hold and four pins' slew.
Every open item stands in `signoff/pending` with its figure.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 9.43 ns at slow, 5% OCV, 0.3 ns uncertainty | +1.373 ns at sign-off | r12, 81e07f2 |
| Hold | met at slow and fast | -0.018 ns at fast, 2 west-input endpoints | r12, 81e07f2 |
| Placed timing, trial netlist | WNS no worse than -0.47 ns | met (0 violations, r12), -0.063 ns (r10) | r12, r10 |
| Size | about 33,000 cells, 13 SRAMs | 65,118 cells (10,881 registers), 13 SRAMs | synthesis at 7d8a4e5 |
| Macro area | at least 2,990,000 um2 | 2,990,697 um2 | floorplan at 7d8a4e5 |
| Utilization, outline | 49%, 1.6 wide to 1 tall | 48.9%, core 3,729.1 x 2,332.3 um | r12, 81e07f2 |
| Frame drain | under 4,400 cycles for 4,096 symbols | 4,190 (workload), every run under 4,400 | testbench at 7d8a4e5 |
| Reed-Solomon latency | at most 150 cycles | 145 | testbench at 7d8a4e5 |
| Burst boundary | at most 8 idle cycles | 3 at most in every run | testbench at 7d8a4e5 |
| Scan | full scan, 8 chains within 10% | 7 chains of 1,360 and one of 1,361, shifted through | scan simulation on r09 |
| Routing | Metal1 to Metal5, no violation | routing check passes: no marker, open or short; 0 antenna violations | r12, 81e07f2 |
| Clock slew | 150 ps at typical | passes | r12 |
| Pin slew and load | Liberty limits | 4 data-in pins of u_fb7 at 1.247 ns against 0.595 | r12 |
| IR drop | 2% per rail | 0.49% on VDD, 0.48% on VSS at 66.2 mW | r12, 81e07f2 |
| DRC, LVS | no violation | not judged yet | |
| Reduced outline | 55% utilization, east pins moved by the strip | not started | |

The cell count is 1.97 times the estimate of 33,000 and under the
specification's limit of 66,000; the solver stays at its smallest element
count, E = 11 (runs/synthesis.rst). The design is flat, so its flat timing is
the level's own timing.

## Checks

The sign-off command `signoff` is a required tool and the project's sign-off;
only its SIGNOFF PASS signs the design off. The project's own checks cover what
it does not measure: `make scan-sim` shifts a pattern through every scan chain
of the final netlist, `make xcheck` runs the RTL in four states from reset and
fails on any unknown control output, and `flow/check_floorplan.py` holds the
placed design to the floorplan and scan targets. The reference model's
self-test runs in CI with the function checks, the flow through placement, the
equivalence proof of the placed netlist (scan stitched, held off) against the
RTL and the early sign-off of the placed layout.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, design review |
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the self-checking testbench and its runs |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC, switched by mode (`func`, `shift`) |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and stream scripts |
| `tools/` | the tool commands, the synthesis script and the tool versions (`tools/README.rst`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the open flow's platform
files in `$FLOW_HOME`, the tools named in `tools/README.rst`, and `signoff`,
the sign-off command, which is a required tool.

    make ci          # the test command: model self-test, function sign-off, flow to placement, equivalence, early sign-off
    make sim TEST=workload
    make place       # synthesis, floorplan, scan, power grid, placement
    make signoff     # to GDS and the complete sign-off
    make scan-sim xcheck

`make ci` ends with a line `N passed, N failed, N skipped`; a step that fails
while `signoff/pending` lists it under its own name is printed as a listed
miss and counted as skipped. The tools and their versions are listed in
`tools/README.rst`.
