Release 1.6
===========

Release 1.6 delivers all five configurations filled. Each carries metal fill on Metal1 to Metal5 and TopMetal1 inside its outline, with keep-outs around the nets that the fill would slow, and meets every density rule of the kit but the global TopMetal2 minimum, which the chip owns (Specification, Metal fill; run record Fill). The metal changes keep their revision's fill on the layers that they leave alone. The cells and the signal and supply routing of every configuration are those of release 1.5. The release adds a current density check of the supply grid and the signal nets, a density run of each configuration, and the bench's mended handling of a disable.

Release 1.6 is all five configurations from one build of one commit. A fresh clone of commit ``356a4f1``, with ``build/`` a link to an empty folder, ran ``make release THREADS=8`` first. That attempt laid out all five configurations and passed the plain runs of the base revision and the compact derivative, and was lost about 75 minutes in, during phase 3, when the disk filled and the shell that ran it was restarted. Commit ``b046752`` then moved the base and final revisions' own checks into the light lane, and changed nothing else. A fresh clone of it, with ``build/`` linked to the same folder, ran ``make release THREADS=8`` once more, from start to end, in 207 minutes. Its layout stages found their inputs unchanged by content and kept the first attempt's layouts, and every sign-off, density, current density and own check ran again, but for the own checks whose steps are stamped by the content of their inputs and reused their results.

.. code-block:: text

   ifc                    pass    SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_current            pass    signoff-own: PASS
   ifc_own                pass    signoff-own: PASS
   ifc_final              pass    SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_current      pass    signoff-own: PASS
   ifc_final_own          pass    signoff-own: PASS
   ifc_final_m1           pass    SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_current   pass    signoff-own: PASS
   ifc_final_m1_own       pass    signoff-own: PASS
   ifc_final_m2           pass    SIGNOFF PASS ifc_final_m2: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m2_current   pass    signoff-own: PASS
   ifc_final_m2_own       pass    signoff-own: PASS
   ifc_compact            pass    SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_compact_current    pass    signoff-own: PASS
   ifc_compact_own        listed  signoff-own: spares FAILED under ifc_compact_spare_control_units
   ifc_density            listed  SIGNOFF PARTIAL ifc_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_density      listed  SIGNOFF PARTIAL ifc_final_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_m1_density   listed  SIGNOFF PARTIAL ifc_final_m1_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_m2_density   listed  SIGNOFF PARTIAL ifc_final_m2_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_compact_density    listed  SIGNOFF PARTIAL ifc_compact_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_release            pass    SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_final_release      pass    SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_release   pass    SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m2_release   pass    SIGNOFF PASS ifc_final_m2: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_compact_release    pass    SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   memory                         peak 32.0 GB used of 47.2 GB at 2026-12-26 12:08:35 UTC, 1242 samples every 10 s from 2026-12-26 11:41:12 to 2026-12-26 15:08:22
   verdicts: 25 runs, 19 passed, 6 failed under listed rows, 0 failed otherwise

The six failures under listed rows are the five density runs' TM2.c, the global TopMetal2 minimum that the chip owns, and the compact derivative's spare control-unit rule, both in ``signoff/pending``. ``signoff lock`` on the project's checkout gave ``LOCK PASS``.

Layouts against release 1.5
---------------------------

Every configuration's unfilled DEF (``final/ifc.def``) is byte-identical to release 1.5's, and so is its filled DEF (``final/ifc_filled.def``) once the ``FILLS`` section is taken out, compared as below with OLD the release 1.5 build's folder. Fill is the only difference, so no timing fix with the fill needed a change of cells or wiring.

.. code-block:: sh

   sed '/^FILLS /,/^END FILLS/d' build/CONFIG/final/ifc_filled.def | cmp - OLD/CONFIG/final/ifc.def

=================== ================================================= ==================
Configuration       Layout folder                                     Fill shapes
=================== ================================================= ==================
``ifc``             ``build/ifc``                                     321,628
``ifc_final``       ``build/final/layout/ifc``                        319,453
``ifc_final_m1``    ``build/m1/layout/ifc``                           319,417
``ifc_final_m2``    ``build/m2/layout/ifc``                           319,437
``ifc_compact``     ``build/compact/layout/ifc``                      256,536
=================== ================================================= ==================

Figures
-------

=========================================== ============ ============ ============ ============ ============
Figure                                      Base         Final        Change 1     Change 2     Compact
=========================================== ============ ============ ============ ============ ============
setup, ``func`` slow, sign-off (no fill)    +0.176 ns    +0.212 ns    +0.212 ns    +0.212 ns    +0.185 ns
setup, ``func`` slow, with fill             +0.064 ns    +0.143 ns    +0.143 ns    +0.143 ns    +0.030 ns
setup, ``shift`` slow, with fill            +1.164 ns    +1.062 ns    +1.063 ns    +1.063 ns    +1.224 ns
hold, fast, sign-off (no fill)              +0.117 ns    +0.127 ns    +0.127 ns    +0.127 ns    +0.136 ns
hold, fast, with fill                       +0.110 ns    +0.128 ns    +0.128 ns    +0.112 ns    +0.131 ns
fill shapes                                 321,628      319,453      319,417      319,437      256,536
global Metal2, density deck                 36.62%       36.39%       36.39%       36.39%       35.07%
current density, supply grid, worst         0.204        0.198        0.198        0.198        0.207
current density, signal nets, worst bound   0.529        0.424        0.424        0.424        0.436
drc check of the plain run                  2,205 s      2,264 s      2,366 s      2,588 s      2,152 s
drc check of the density run                799 s        859 s        922 s        908 s        761 s
drc check of the release run                947 s        1,161 s      1,035 s      1,375 s      878 s
=========================================== ============ ============ ============ ============ ============

The slack with fill is the flow's final report with every fill shape as a wire of the ground net, and sign-off's is the same as release 1.5's, because its extraction leaves fill out (run record Fill). The own check ``fill-timing`` passed on all five. Every configuration's density run failed TM2.c alone, which ``signoff/pending`` lists, and every other rule of the main and density decks passed with the fill. The extra rules, the kit's filler shape rules among them, ran in each plain run and found nothing. The densities of every layer are in the Integration notes, Fill and density.

Metal change 1 refilled Metal1 to Metal5 and kept TopMetal1's 9,600 fill shapes from the final revision, and metal change 2 refilled Metal1 to Metal3 and kept the 170,277 shapes of Metal4, Metal5 and TopMetal1 from metal change 1. Sign-off's frozen check held TopVia1 and TopMetal1 with their fill to the final revision's DEF for metal change 1, and Via3 to TopMetal1 with their fill to metal change 1's for metal change 2. The GDS comparisons passed with the same masks as release 1.5, nine for metal change 1 and five for metal change 2, now with the fill of those layers, and the comparison of metal change 2 still failed on the copy with one Metal4 square.

The LEF abstracts obstruct Metal1 to TopMetal1 over the whole outline (0 to 2,434.08 um by -0.63 to 1,285.83 um for the revisions, 0 to 2,310.72 um by -0.63 to 1,244.25 um for the compact derivative), and every fill shape lies inside, from 3 um of the die's edges.

The bench
---------

The bench of release 1.5 went on placing window reads until the ring answered a disable, about 35 core cycles after the disable had landed. A read due in that gap was counted as an underrun frame that the block never made, and ``wait_quiet`` could not retire it. The bench now finds the landing from ``ddc_ready``, which the specification makes high only if the block was enabled in the cycle before, the same condition that a read needs to start. A read due after the disable was written counts as started once ``ddc_ready`` shows the block still enabled, and is dropped once ``ddc_ready`` falls with room in the history, and ``ddc_ready`` must stay low from the landing on. The enable run gains a fourth disable that lands between a window's trigger and the start of its read, 66 to 68 cycles after the trigger. On the bench of release 1.5 that case fails at seed 10: one frame stays open after the disable, and every later frame's underrun count and the ``UNDERRUNS`` register read one too high. On the new bench it passes under both simulators and at seeds 1 to 60. Every run, seed and check of the bench stays, and the patches that carry the bench into the final revision, the metal changes and the derivative keep their content, but for one comment in metal change 2's patch that described the old behaviour.

Phases and memory
-----------------

The phases were planned from the memory peaks of the trial runs (run record Fill): 15.3 GB for a plain sign-off run at ``-j 4`` and 8.1 GB for a density run. Two plain or release runs and one light run at once add up to about 39 GB, so no phase runs more than two heavy lanes.

======= ===================================== ===================================== ======================================= ==========
Phase   Heavy lane 1                          Heavy lane 2                          Light lane                              Minutes
======= ===================================== ===================================== ======================================= ==========
1       layout of the base revision           layout of the compact derivative                                              0 to 2
2       plain run and current density check   the same of the compact derivative    final revision's and changes' layouts,  2 to 44
        of the base revision                                                        the derivative's and the base
                                                                                    revision's own checks
3       the same of the final revision        the same of metal change 1            own checks of metal change 1 and of     44 to 89
                                                                                    the final revision
4       the same of metal change 2            release runs of the base revision     own checks of metal change 2, density   89 to 150
                                              and the compact derivative            runs of the base revision and the
                                                                                    derivative
5       release run of the final revision     release runs of metal changes 1       density runs of the final revision      150 to 207
                                              and 2                                 and both metal changes
======= ===================================== ===================================== ======================================= ==========

The sampler read the machine's used memory every 10 s: a peak of 32.0 GB of 47.2 GB at 12:08 UTC, 27 minutes in, during phase 2, when the plain runs of the base revision and the compact derivative were in their decks. Five KLayout runs of ``make density-figures`` for the documents, one at a time and 2.6 GB at most, ran beside the make from 11:42 to 12:08, so the peak includes the last of them. Each run's own peak, from ``scripts/run_peak.sh``:

============================== ================== ================
Run                            Peak               Length
============================== ================== ================
plain sign-off, ``-j 4``       16.3 to 17.8 GB    42 to 45 min
release bars, ``-j 4``         11.4 to 15.1 GB    24 to 28 min
density run, ``-j 4``          7.4 to 8.3 GB      12 to 15 min
own checks of a metal change   1.2 GB             12 and 34 min
current density check          0.9 GB             under 1 min
============================== ================== ================

Two heavy runs and a density run at their peaks add up to about 44 GB, but the plain runs' peaks, 18 to 27 minutes in, did not meet a density run's, and the machine stayed at or below 32.0 GB.
