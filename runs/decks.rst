r19: the decks' time and memory, and the stream that caused them
==================================================================

Sign-off's drc and lvs had not ended on the routed layouts r18 and r18r.
In every run its own process compared the GDS with the database for about an
hour in one thread, then grew past 40 GB without starting the kit's rule
deck, and two complete runs were stopped by the out-of-memory killer at
45 GB. Sign-off's help gives about 20 minutes for a 3 x 3 mm die, so the
cause was looked for in the layout before the rows were accepted as a fault
of the command.

r19 is r18's routed database (the same DEF and netlist, byte for byte)
streamed again at commit e41f9f9.

Cause
-----

The router's stream copied the four SRAM files into one library, and where
two files hold a cell of the same name it added the second file's content
to the first. The four SRAM layouts share many subcell names (bit cell,
16 x 2 bit-cell blocks, edge and power cells, via cells), and some of these
are built differently in different files. Each single-port SRAM therefore
carried the other files' shapes and instances stacked on its own, at every
level of its tree, so that the copies multiplied down the hierarchy.
``diag/sram_tree.py`` compares each master's tree in the GDS with its shipped
file and counts its shapes flat:

.. list-table::
   :header-rows: 1

   * - SRAM master
     - Instances
     - Cells, shipped
     - Cells, r18
     - Flat shapes, shipped
     - Flat shapes, r18
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 10
     - 139
     - 242
     - 10,027,533
     - 859,767,945
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - 140
     - 240
     - 5,141,240
     - 430,978,394
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 124
     - 227
     - 865,828
     - 55,780,530
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - 174
     - 174
     - 4,220,128
     - 6,814,408

Over the 13 instances that is 9.09 billion shapes flat where the shipped
layouts hold 110.5 million. No comparison that goes by structure could
match these SRAMs with the kit's layouts, and everything that flattens them
grew with the 82-fold copy. The top cell itself was not the cause: with the
cells taken out it holds 780,254 shapes of its own (routing, pins, labels and
the die area) and 718,187 instances of the stream's via cells (2,865,228
shapes flat), beside 336,264 fill and 77,736 other standard-cell instances
(``diag/top_shapes.py``), the same in r18 and r19.

Fix
---

The stream is now a KLayout script, ``flow/stream.py``. It reads the routed
DEF with the LEF views under the platform's layer map, fills the placed
cells with the kit's standard-cell layouts, and adds the SRAMs through
``flow/merge_srams.py``. That script copies each SRAM's tree bottom-up,
shares a subcell only where its content equals the cell of that name already
copied, and renames it ``NAME__MASTER`` where it is built differently (79
cells). It then compares each master's tree with its shipped file by
structure, names aside, and fails on any difference. On r19 all four masters
have their shipped structure and flat shape counts. ``make gds-vs-def``
passes on r19, and its placements, labels and layer contents are those of
r18's GDS, with wires written as paths where they were boxes.
``tests/cases/sram_stack.py`` stacks one bit cell's shapes a second time,
and the check fails on it (1 of 4 masters differs).

Phases
------

``diag/watch_run.py`` sampled the resident memory of sign-off's process and
of each child once a minute, and listed the files of the out folder, while
each deck ran alone with ``--only`` and its own ``--out``. Times below are
from the start of the run, and memory is the peak of the process tree in
the phase.

drc, before and after the fix:

.. list-table::
   :header-rows: 1

   * - Phase
     - r18 (old stream)
     - r19
   * - Database written out and listed (``layout/``, ``decks/database.tsv``)
     - 0:00 to 0:39 (r18r: 0:54)
     - 0:00 to 0:55, 0.4 GB
   * - GDS compared with the database, one thread
     - 0:39 to over 25:00 at 1.36 GB, stopped by hand (r18r: 0:54 to 57:12)
     - 0:55 to 5:35, 2.1 GB
   * - Routing shapes listed (``routing/shapes.tsv``)
     - r18r: 57:12 to 57:30
     - 5:35 to 6:09, 3.1 GB
   * - Kit cells against their shipped layouts and the black-box layout
       (``drc/checked.gds``), one thread
     - r18r: from 57:30, 40.7 GB at 2 h 46 min without the black-box
       layout, stopped; r18 complete runs: killed at 45 GB
     - 6:09 to 21:09, 4.0 GB; ``checked.gds`` 271 MB
   * - Kit deck, three KLayout runs side by side (two tiled, 2 threads each,
       one deep, 1 thread)
     - never reached
     - 21:15 to 40:17, 13.2 GB (largest run 5.1 GB)
   * - Whole check
     - did not end
     - PASS, 3 of 3 items, 2,420 s, peak 13.2 GB

Report of r19's drc::

    PASS  drc          3 of 3 items passed, 2420 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

lvs of r19, alone:

.. list-table::
   :header-rows: 1

   * - Phase
     - r19
   * - Database written out and listed
     - 0:00 to 0:59, 1.2 GB
   * - GDS compared with the database, one thread
     - 0:59 to 5:50, 2.2 GB
   * - Routing shapes listed
     - 5:50 to 6:25, 2.8 GB
   * - Kit cells against their shipped layouts and the layout to extract
       (``lvs/extracted.gds``, 273 MB), one thread
     - 6:25 to 19:55, 3.6 GB
   * - Extraction in Magic, the 62 cells and then the top
       (``lvs/scdma_fec.ext``, 68.5 MB)
     - 19:55 to 32:18, 5.4 GB (Magic 2.2 GB)
   * - Pins of each instance compared with the database
     - 32:18 to 32:58
   * - Whole check
     - PASS, 13 of 13 items, 1,973 s, peak 5.4 GB

Before the fix lvs never started: on r18r it waited behind the same
comparison as drc. Report of r19's lvs::

    PASS  lvs          13 of 13 items passed, 1973 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

So the cause of the rows lay in the layout, not in the command, and both
rows were removed from ``signoff/pending`` for the base outline.

The offgrid markers inside the SRAMs
------------------------------------

The kit's own deck (``make kit-drc``) had found 36,864 ``metal1_pin_Offgrid``
markers on r18, 3,072 in each single-port SRAM instance. Its offgrid table
was run again on each shipped SRAM file alone (``run_drc.py
--disable_extra_rules --no_density --table=offgrid``, 17 to 39 s each):

.. list-table::
   :header-rows: 1

   * - SRAM master
     - Markers in the shipped file
     - Instances in the design
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1,024
     - 10
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1,024
     - 1
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1,024
     - 1
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 0
     - 1

Every single-port SRAM layout of the kit carries 1,024 Metal1 pin shapes off
the kit's grid, so a flat run of the kit's deck over a chip holding this
block will report 12,288 of them inside the block's twelve single-port SRAMs.
The threefold count on r18 came from the three single-port files' pin shapes
stacked by the old stream. Sign-off takes the kit's SRAMs as black boxes, and
no marker of the block's own was found outside them. The chip team takes the
SRAMs' markers up with the kit's SRAM layouts.

What was not run
----------------

The decks ran without the kit's extra rules (sign-off's choice for a design
of over 10,000 cells) and without density, since the block carries no metal
fill. The stand-in deck (``make kit-drc``) was not run again on r19, and the
kit's KLayout LVS deck was not tried, because sign-off's own drc and lvs now
end on this layout.
