r01: first synthesis and the solver's element count
===================================================

The whole RTL was synthesized at full size with the solver at E = 11
(``make synth``, slow corner Liberty, registers kept by name, plain flip-flops
that the layout later swaps for scan flip-flops). The RTL was that of commit
e030da3 without its one-line change to the frame number at a frame opening,
which does not change the cell count.

Synthesis reported 60,673 cells, 9,596 of them registers, and an area of
3,937,827.7 um2, and met the clock of 9.43 ns by 0.18 ns on its own estimate
of the layout (its summary line is in the tools' README, section Log
excerpts).

The area includes the 13 macros (2,990,697 um2), so the standard cells take
about 0.95 mm2 against the 0.6 mm2 of the plan.

The specification lets the solver have 11 to 17 elements and asks for the
value that comes nearest 33,000 cells. Every element above 11 adds cells, and
the count at 11 is already 1.8 times the plan, so E stays at 11 (fold 3, 96
solver cycles at T = 16). The count is under the specification's limit of
66,000 cells.

The largest units, counted by their authors with an open synthesis of each
module on its own, are the Viterbi decoder (about 12,300 cells, 768 survivor
flip-flops and their four-way exchange), the Reed-Solomon decoder (about
12,000), the frame pool (about 7,000, of which 1,136 flip-flops are the
completion queue and 640 the read capture) and the sequencer (about 6,200).

Later commits added pipeline registers in the frame pool and the reader
(r05, r07). At d38385e synthesis gives 64,965 cells, 10,876 of them
registers, and 4,025,468 um2 with the macros.
