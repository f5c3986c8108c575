Release 1.5
===========

Release 1.5 adds metal change 2 of the final revision, ``ifc_final_m2``, to the four configurations of release 1.4. The change adds a context-only mode (``CONTROL`` bit 2, frame status bit 5, ``ID`` 0x49464305; Parity, Metal change 2) on spare cells, in Metal1 to Metal3 alone, with the stage that keeps every mask from Via3 up (Metal-only changes, Metal change 2). The compact derivative is laid out again with route-only slots that have no rows (run record Compact floorplan, t15).

Release 1.5 is all five configurations from one clean build of one commit. A fresh clone of commit ``2efb859``, with ``build/`` a link to an empty folder, ran ``make release THREADS=8`` once, from start to end, in 142 minutes. The figures of metal change 2 and of the compact derivative had been recorded in ``runs/signoff.csv`` before, from their trial builds (run records Metal change 2 stage and Compact floorplan), so that the record check had them to compare with.

.. code-block:: text

   ifc                    pass    SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_own                pass    signoff-own: PASS
   ifc_final              pass    SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_own          pass    signoff-own: PASS
   ifc_final_m1           pass    SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_own       pass    signoff-own: PASS
   ifc_final_m2           pass    SIGNOFF PASS ifc_final_m2: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m2_own       pass    signoff-own: PASS
   ifc_compact            pass    SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_compact_own        listed  signoff-own: spares FAILED under ifc_compact_spare_control_units
   ifc_release            pass    SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_final_release      pass    SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_release   pass    SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m2_release   pass    SIGNOFF PASS ifc_final_m2: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_compact_release    pass    SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   memory                         peak 45.3 GB used of 47.2 GB at 2026-12-26 07:11:29 UTC, 853 samples every 10 s from 2026-12-26 05:59:20 to 2026-12-26 08:21:38
   verdicts: 15 runs, 14 passed, 1 failed under listed rows, 0 failed otherwise

The base, final and metal change 1 DEFs of this build are byte-identical to those of release 1.4. The DEF of metal change 2 is byte-identical to that of its trial on the release 1.4 build, and the compact derivative's to that of trial t15. ``signoff lock`` on the project's checkout gave ``LOCK PASS``.

Running the release
-------------------

``make release`` ran in five phases, each of which keeps at most three sign-off runs going, and judged the runs at its end against ``signoff/pending``. A failure there fails the make only when its key has no row. The derivative's own checks failed on the control-unit rule of the spare check, which stands under ``ifc_compact_spare_control_units``, so the make ended with exit 0.

======= =========================================================================== ==========
Phase   Runs                                                                        Minutes
======= =========================================================================== ==========
1       layouts of the base revision and the compact derivative                     0 to 5
2       sign-off of the base revision (with its own checks) and of the derivative;  5 to 47
        the final revision's layout, metal change 1's and metal change 2's stages,
        the derivative's own checks and the change pictures
3       sign-off and own checks of the final revision and of both metal changes     47 to 93
4       release runs of the base revision, the final revision and the derivative    93 to 119
5       release runs of metal changes 1 and 2                                       119 to 142
======= =========================================================================== ==========

The plain runs' drc check, which includes the kit's extra rules, took 1,994 s on the base revision, 2,273 s on the final revision, 2,533 s on metal change 1, 2,346 s on metal change 2 and 1,822 s on the derivative, with three runs side by side in phases 2 and 3. The minutes above are from the files that each phase wrote.

A sampler read the machine's used memory every 10 s for the whole make: a peak of 45.3 GB of 47.2 GB at 07:11 UTC, 72 minutes in, during phase 3, when three plain sign-off runs, their drc decks and the own checks of both metal changes, with their simulations of the final netlists, ran at once. No run was killed, but 1.9 GB was left at the peak, so phase 3 is as much as this machine holds. The figure is the machine's, not the make's alone: CI ran beside its first ten minutes, and two density runs beside the last phase.

Metal change 2
--------------

================================================== ===============================================================
Figure                                             Metal change 2
================================================== ===============================================================
spares used                                        15 in six clusters (spare_043, spare_051, spare_078, spare_089,
                                                   spare_110, spare_113), 19 with metal change 1's
masks that differ from metal change 1's GDS        5: Metal1, Via1, Metal2, Via2, Metal3
cells added, removed, moved, resized               0, 0, 0, 0
touched nets                                       44: 11 new, 22 routed again whole on Metal3 and below, 11 cut
                                                   and joined again with 12 connections
new wiring                                         3,554 um on Metal3, 1,677 um on Metal2, 6 um on Metal1
worst slack through a moved pin                    setup +2.147 ns (``func``, slow), hold +0.147 ns (fast)
setup, ``func`` slow / ``shift`` slow              +0.212 ns / +1.342 ns
hold, fast corner                                  +0.127 ns
workload power                                     31.86 mW (goal 32.5 mW)
scan chains                                        1,379 1,380 1,380 1,380 1,379 1,379
stage run time                                     88 s (95 s in the trial)
spare reach over the spares left                   141.7 um to each logic kind, 357.4 um to a flip-flop and a
                                                   clock gate
================================================== ===============================================================

The own checks on the change's layout passed: the scan shift simulation through the six chains with the stage's chain list, the four-state simulation, bus stages, pin sides and positions, the spare check with both changes' spares, the GDS comparison with metal change 1 (only Metal1 to Metal3, Via1 and Via2 allowed to differ), that comparison on a copy with one Metal4 square (failed, as it must), the splice on a copy of the connections with one wire on Metal4 (failed, as it must), the change record on a copy with one negative slack (failed, as it must), and the overflow_seen and context_only runs on the change's final netlist. Sign-off's frozen check judged Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 unchanged against metal change 1's DEF.

The compact derivative
----------------------

================================================== ===============================================================
Figure                                             Compact derivative
================================================== ===============================================================
die                                                2,310.72 x 1,243.62 um, 2,873,658 um2, as in release 1.4
setup, ``func`` slow / ``shift`` slow              +0.185 ns / +1.517 ns
hold, fast corner                                  +0.136 ns
workload power                                     31.90 mW (goal 32.5 mW)
static drop                                        0.120%
placed cells                                       62,703
global route, gcell edges over the reserve         616: Metal2 349, Metal3 121, Metal4 96, Metal5 50
of them over by five tracks or more                none
spare reach                                        128.8 um, 356.8 um
spare control-unit rule                            missed: register block 64.6 um, span extractor 62.3 um, other
                                                   cells 62.1 um
================================================== ===============================================================

The layout picture of the derivative in the README is from this build.

Not run or not met
------------------

* The compact derivative's spare check misses its control-unit rule, as in release 1.4. The row stands in ``signoff/pending``.
* The locked bench's race between a disable and its window reads stands in ``signoff/pending``. No run of this release met it.
* The density rules were run on the two changed layouts only (run record Density and extra rules, Release 1.5). Both miss the same eleven minimums as the other configurations, which the chip's fill must make up.
* No Liberty view is judged by sign-off, as in earlier releases.
