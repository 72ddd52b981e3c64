# scdma_fec

`scdma_fec` is the forward-error-correction decoder of an eight-channel DOCSIS
2.0 S-CDMA upstream burst receiver, implemented flat in IHP SG13G2 at 106 MHz.
It stores each channel's frame of despread soft symbols in ten 1024x64 frame
buffers, reads completed frames back in mini-slot order, and decodes every
burst through an 8-state TCM Viterbi decoder, a descrambler and a shortened
Reed-Solomon decoder (T from 0 to 16) before the bytes leave to the MAC. An
APB4 slave loads the burst profiles and the channel settings.

![placed layout](runs/layout.png)

The picture is the placed design of run r07: the frame-buffer bank in the west
half with its three channels, the profile table and context store on the north
edge and the codeword buffer in the south-east corner. The strips in the
channels hold each buffer's input and capture registers.

**The design is not signed off.** It has been placed but not routed, and the
complete sign-off has not been run. What is open stands in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 9.43 ns (106 MHz), slow corner, 5% OCV, 0.3 ns uncertainty | placed WNS +0.728 ns, TNS 0, ideal clocks | r07, d38385e |
| Placed timing for the trial netlist | WNS no worse than -0.47 ns | +0.728 ns | r07, d38385e |
| Size | about 33,000 cells, 13 SRAMs | 64,965 cells (10,876 registers), 13 SRAMs | synthesis at d38385e |
| Macro area | at least 2,990,000 um2 | 2,990,697 um2 | floorplan at d38385e |
| Utilization, outline | 49%, 1.6 wide to 1 tall | 49.1%, core 3,727.7 x 2,332.3 um (1.60) | r07, d38385e |
| Frame drain | under 4,400 cycles for 4,096 symbols | 4,190 (workload), all runs under 4,400 | testbench at d38385e |
| Reed-Solomon latency | at most 150 cycles | 145 | testbench at d38385e |
| Burst boundary | at most 8 idle cycles | 3 at most in every run | testbench at d38385e |
| Scan | full scan, 8 chains within 10% | 8 chains of 1,359 or 1,360 flip-flops | r07, d38385e |
| Routing, grid, IR drop | Metal1 to Metal5, grid on Metal5 and TopMetal1, 2% per rail | not routed yet | |
| Setup and hold in every mode and corner | with extracted parasitics | not run | |
| Reduced outline | 55% utilization, east pins moved by the strip | not started | |

The cell count is 1.97 times the estimate of 33,000 and under the
specification's limit of 66,000; the solver stays at its smallest element
count, E = 11 (runs/synthesis.rst).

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

`make ci` ends with a line `N passed, N failed`.
