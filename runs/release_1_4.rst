Release 1.4
===========

Release 1.4 adds the compact derivative ``ifc_compact`` to the three configurations of release 1.3. The derivative is the final revision's function with metal change 1 in its RTL, reading ``ID`` as 0x49464304 (Parity, Compact derivative), laid out anew in an outline 8% smaller than the revisions' (Specification, Compact derivative). The base revision, the final revision and metal change 1 are those of release 1.3. From this release on, the plain sign-off runs of every configuration run the kit's extra DRC rules.

Release 1.4 is all four configurations from one clean build. A fresh clone of commit ``2f8907c``, with an empty build folder, ran ``make release THREADS=8``. While the base revision's sign-off ran, the clone was moved on to ``e8e99d8``, which adds only the derivative's recorded sign-off figures to ``runs/signoff.csv`` and two documents, so that the derivative's runs had their record to compare with. No input of any layout changed between the two commits, and ``e8e99d8`` is the release's commit. ``make release`` ran for 78 minutes up to the end of the plain runs, and the rerun and the four release runs took another 59 minutes.

.. code-block:: text

   ifc                    SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_own                signoff-own: PASS
   ifc_final              SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_own          signoff-own: PASS
   ifc_final_m1           SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_own       signoff-own: PASS
   ifc_compact            SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_compact_own        signoff-own: spares FAILED
   ifc_release            SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_final_release      SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_release   SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_compact_release    SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The base, final and metal change 1 DEFs of this build are byte-identical to those of release 1.3. The record check passed on all four configurations. The derivative's rows were recorded from this build's own layout of the derivative, by a sign-off run with every check but drc (27 passed, run before its plain run). The lock check had nothing to compare in the clone, which holds no copy of the locked files beside it. ``signoff lock`` on the project's checkout gave ``LOCK PASS``, and CI runs it at every landing (12 passed, 0 failed on ``e8e99d8``).

The derivative's own checks
---------------------------

============================== ======================================================================
Own check                      Result on the derivative
============================== ======================================================================
scan shift simulation          passed, 6 chains
four-state simulation          passed, 1,999 core and 406 ring cycles
bus stages                     passed, 144 bits through 288 flip-flops
pin sides                      passed, 433 signal pins
pin order                      failed in this build, passes with the corrected check (below)
TopMetal2, DEF and GDS         passed, nothing on TopMetal2
spare cells                    failed: control-unit rule (below); counts, clusters, ties, outputs and
                               reach passed (127.7 um, 360.1 um)
overflow_seen run              passed on the patched RTL and on the final netlist
============================== ======================================================================


Two items of the derivative's own checks failed in this build.

* The pin order check compared every pin shape, the supply straps included. The derivative has 46 TopMetal1 straps of each rail against the revisions' 48, so the same signal pins in the same order read as another order. The check now compares the signal pins alone (commit ``98fc283``, after the release). On this build's DEF it passes, against the final revision's routed DEF and against the list of release 1.0, and on a copy of the DEF with ``egress_tdata[0]`` and ``egress_tdata[1]`` swapped it fails, as it must.
* The spare check's control-unit rule failed. The registers of the register block stand 64.4 um and those of the span extractor 62.3 um from a cluster's centre on average, against 62.3 um for the other cells. The counts, ties, outputs and the reach pass (127.7 um to every logic kind and 360.1 um to a flip-flop and a clock gate). A trial with a control cluster for every 150 registers, two at least for each unit, still left the span extractor's registers level with the other cells at placement, and it was not carried further. The item stands in ``signoff/pending``.

The derivative
--------------

================================================== ===============================================================
Figure                                             Compact derivative
================================================== ===============================================================
die                                                2,310.72 x 1,243.62 um, 2,873,658 um2 (limit 2,878,000)
aspect                                             1.86
utilization outside the macros                     57.0% at the floorplan, 67.7% placed
synthesized cells                                  45,932 (8,275 flip-flops)
placed cells                                       62,499, 2,283 of them spares and 683 their ties
setup, ``func`` slow / ``shift`` slow              +0.252 ns / +1.638 ns
hold, ``func`` fast / ``shift`` fast               +0.123 ns / +0.123 ns
workload power                                     31.92 mW (goal 32.5 mW)
static drop                                        0.116%
clock skew, port skew                              346 ps, 176 ps
spare clusters                                     129 (91 logic, 24 sequential, 14 control)
global route, gcell edges over the reserve         836: Metal2 381, Metal3 181, Metal4 208, Metal5 66
of them over by five tracks or more                48: Metal2 47, Metal3 1
detailed route                                     no violation, no antenna violation
================================================== ===============================================================

Timing is sign-off's, with 5% OCV and both uncertainties on extracted parasitics. The ECO stage found no scene short of its margin on this layout and changed nothing. The global route misses the derivative's goal of no edge over by five tracks: 47 of the 48 lie on Metal2 in the slot between S and D1, which carries the routes between the channel under S and the centre strip. The best trial of the same floorplan had 6 (run record Compact floorplan), and the item stands in ``signoff/pending``.

The layout picture below is from this build, drawn by ``make compact-layout``.

.. image:: ifc_compact_layout.png

Extra DRC rules and density
---------------------------

The plain run of each configuration ran the kit's main and extra rules, and none gave a marker. The extra rules run as six decks, each on one core, beside the rest of sign-off, and the longest of them sets the time that the drc check adds. The four plain runs overlapped with each other and with layouts, so the times are under load.

.. list-table::
   :header-rows: 1

   * - Time
     - ``ifc``
     - ``ifc_final``
     - ``ifc_final_m1``
     - ``ifc_compact``
   * - drc check
     - 1,746 s
     - 2,079 s
     - 1,959 s
     - 2,419 s
   * - longest extra deck
     - 1,289 s
     - 1,419 s
     - 1,423 s
     - 1,109 s

In release 1.3, without the extra rules, the drc check took 617, 605 and 690 s on the three released configurations.

The density rules ran once on each configuration's GDS, with ``signoff run signoff/NAME_density.toml --only drc`` and an output folder of its own (run record Density and extra rules). The three released layouts were run on the GDS of release 1.3, which this build reproduced, and the derivative on this build's GDS. All four fall short of the same eleven minimums, the global densities of Metal1 to Metal5, TopMetal1 and TopMetal2 and the window coverage of Metal2 to Metal5, and meet the other 26 density rules. The derivative, whose wiring covers a smaller area, comes closer on every metal layer (Metal1 34.57% against the base revision's 32.62%, Metal5 18.37% against 16.74%). The block stays without fill, because no rule can be met only by fill inside the block. The Integration notes state what the chip's fill must make up over it.

Not run or not met
------------------

* The metal change 1 sign-off run of this build was killed by the machine's memory limit (exit 137) while three other sign-off runs, a layout trial and CI ran beside it. The same command was run again in the same build folder, and its verdict is the one above. The derivative's first release run was stopped by hand while memory ran short, and run again from the start after the metal change 1 run had ended.
* ``make release`` itself stopped after the plain runs, because the first metal change 1 run had no verdict and the own checks of the derivative failed. The four release runs were then started with the Makefile's own targets (``make base-release final-release m1-release compact-release SIGNOFF_THREADS=4``), and their verdicts are the ``_release`` lines above.
* The derivative misses two of its own goals, which stand in ``signoff/pending``: the global route has 48 gcell edges over the reserve by five tracks or more, and its spare check's control-unit rule fails.
* The worst window coverage of the derivative's density run was not worked out, only its number of failing windows.
* No Liberty view is judged by sign-off, as in earlier releases.
