.. ============================================================================
.. 006-top-gds-merge.rst : the top's first whole sign-off, stopped in the GDS
.. ============================================================================

Run 006: the top's first whole sign-off, stopped in the GDS walk
================================================================

The whole sign-off of ``madras_rx`` was started on the run-004 layout. Its
checks of the design, size and structure passed, and the timing of the mbist
and shift modes was written, but after two hours one thread of the command
was still walking the GDS in its first layout check, holding the other checks
back, and the run was stopped. An earlier attempt on the same layout had
stopped the same way.

A walk of the top's final GDS outside the command counted 29,382,112,181
Metal1 shapes below the top cell, 29,324,481,052 of them in one
``RM_IHPSG13_1P_512x64_c2_bm_bist``, where the kit's own file of that macro
holds 854,033 (walked in 1.4 s). The cell ``RM_IHPSG13_1P_BITKIT_CELL`` had
5 instances in the kit's file, 10 in the partition's GDS and 20 in the top's.

Cause
-----

The layout tool's stream took the layouts of all three SRAM macros, and it
adds the content of every same-named cell of its layout files into one cell.
The three files share 36 to 76 subcell names (``RSC_IHPSG13_*``, the bit-cell
kit), and 20 to 35 of those cells differ between files. Their versions were
stacked on each other, and every level of the SRAM hierarchy doubled, once in
the partition and twice at the top, where the partition's GDS brought its
macros again.

Fix
---

The stream now takes only the standard-cell, I/O and bond-pad layouts and
leaves the macros empty. ``flow/scripts/gds_merge.py`` then copies each macro
into its placeholder as a tree of its own, renaming a subcell whose name is
already taken (36 in the partition, 323 at the top), and fails on a placed
cell left without layout. The placement and routing are unchanged: both
levels' final DEF files have the same sums as before.

=====================================  ================  ================
Figure                                 Before            After
=====================================  ================  ================
Metal1 shapes below the top cell       29,382,112,181    10,879,853
Walk of Metal1 (klayout, one core)     not finished      11.5 s
Cells in the top's GDS                 466               780
=====================================  ================  ================

What the stopped run gave
-------------------------

The run's timing of the run-004 layout at the top alone, with its own
extraction, is given in the table below (worst slack in ns). The func mode
and the fast corner of shift had not been timed when it stopped.

======  =====  ======  ======
Mode    Corner Setup   Hold
======  =====  ======  ======
mbist   slow   +0.310  +0.101
mbist   fast   +3.157  +0.035
shift   slow   +18.07  +0.101
shift   typ    +20.33  +0.057
======  =====  ======  ======

Its parasitics also served the first flat timing of both levels
(verification plan, section 8.5). The flow's own extraction had given the
flat timing 2.45 ns of setup misses on paths that sign-off passes, because it
puts about 1.6 pF on every bond pad's net where the sign-off extraction takes
the pins' capacitance alone.
