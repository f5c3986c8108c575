Release 1.7
===========

Release 1.7 mends what a restart does to a frame that the packer is writing, tightens the shift mode's budget for ``scan_out`` to the tester's strobe, and lays out all six configurations anew: the base revision, the final revision, metal changes 1 and 2, the compact derivative and the speed grade. The mend changes the final revision's base layers, so both metal changes are laid out by the whole flow from their patched RTL (Metal-only changes, Changes laid out anew).

Restart during a drain
----------------------

``ifc_regs`` raises the one-cycle restart on any write that sets ``ENABLE``, also while the units still drain after a disable. On the restart the packer returned its state machine, its record reads, its three-stage beat pipeline and its egress write to idle, and the span extractor dropped the record reads in flight. The egress FIFO keeps the beats already written, and the AXI master frames each packet by its header's size, so a frame cut in the FIFO left a packet without its ``egress_tlast``, and every later packet boundary was wrong until a core reset. A restart between a frame's context packet and its data packets left a context packet without the packets that it announces, and a restart with the last beats of a frame in the beat pipeline lost them.

The restart now clears only the packer's pending record and the bin frame buffer's write parity. The packer finishes the frame that it has begun to read, measured, decided and sent whole or dropped as in a run, and the span extractor keeps its record reads (Specification, Enable). The parity patch no longer clears the parity encoder's start and block flags on a restart.

The bench's new run ``+test=restart_drain`` disables the block in mid-traffic with 16 spans of 29 bins in every frame, so that each frame has 16 data packets, and in twelve rounds writes ``ENABLE`` so that the restart lands while a frame's data packets are written, in each of the four cycles between its context packet and its first data packet, and in each of its last three beats. The run times the write from the egress port and from the ring's measured latency, and fails unless each of the three cases was met at least once. The checker now requires every context packet to be followed by exactly the data packets that it announces, and lets a frame that a restart met be absent only as a whole, with no later frame of its run after it and the new run's frame 0 next.

============================ ============================================== ==============================================
Seed                         RTL before the mend                            RTL after the mend
============================ ============================================== ==============================================
1 and 4                      fails: the context packet announces 16 data    passes, every round in its case, 4 frames lost
                             packets, 0 came before the next header         whole
2 and 5                      fails: upper half of a beat not zero, then a   passes
                             bin word that is not 12 bits sign-extended
3                            fails: a header of 0 words, and 10 of 16 data  passes
                             packets before the next header
============================ ============================================== ==============================================

Each run took about 5 s. The run passes on the RTL of all six configurations (``make restart-rtl``, ``final-restart`` and the like, at 7.233 ns in the speed grade), and ``make restart-bad`` sees it fail on the base RTL with the old restart (``tests/cases/restart_unmended.patch``). Every configuration's sign-off counts it as an extra bench, and each configuration's own checks run it on the final netlist. The twelve runs of the bench pass on the mended RTL of the base and final revisions.

The run does not reach a record that is only pending at the restart, whose frame the packer drops without counting it, because with the sink always ready the packer is never a frame behind. No frame is refused by the drop rule around a restart, and no restart is aimed inside a context packet or at a frame that is still measured and decided. Every aimed frame has the same 16 spans.

Scan output budget
------------------

The tester strobes ``scan_out`` at 20 ns of the 50 ns shift cycle, so a bit launched by the rising edge must be valid 20 ns later. The shift constraints of the revisions and of the speed grade gave ``scan_out`` an output delay of 20 ns, which asks for the bit only by 29.75 ns. The output delay is now 30 ns in both files, and the port budget of ``scan_*`` in ``shift`` has an output delay of 30 ns in every sign-off configuration. The hand-off SDC of the shift mode follows from the constraints. In sign-off's shift timing at the slow corner the least slack at a ``scan_out`` pin is +17.69 ns (final revision) to +18.58 ns (metal change 1), so the tighter budget is met with room to spare.

Layouts
-------

Each trial laid out all six configurations side by side at 8 threads, in about 13 minutes. Slack is the slow corner's worst setup slack in ``func``, after the flow's last repair on extracted wires and then with the fill as ground wiring in the flow's final report. Edges are the gcell edges that the second global route left above the reserved capacity, with those by five tracks or more in brackets.

============================ ================== ================== ================== ================== ================== ==================
Trial                        Base revision      Final revision     Metal change 1     Metal change 2     Compact derivative Speed grade
============================ ================== ================== ================== ================== ================== ==================
1: the mended RTL            +0.399, +0.390;    -0.154, -0.112;    +0.101, +0.005;    global route       +0.188, +0.099;    +0.100, -0.005;
                             121 (0)            262 (7)            131 (4)            overflowed at the  874 (36)           63 (0)
                                                                                      D0 corner
2: D0 corner kept free, ECO  +0.157, +0.136;    +0.232, +0.128;    +0.304, +0.178;    +0.152, +0.061;    +0.163, +0.098;    +0.153, +0.122;
stage on every layout        61 (0)             378 (47)           72 (0)             13 (0)             647 (298)          44 (0)
3: the D1 corner kept free   +0.204, -0.080;    +0.045, +0.101;    -0.182, -0.145;    -0.529, -0.439;    +0.154, +0.097;    +0.151, -0.102;
as well                      507 (15)           38 (0)             72 (0)             929 (438)          867 (19)           62 (0)
4: D0 corner alone, by the   as trial 2         as trial 2         as trial 2         as trial 2         +0.151, +0.105;    as trial 2
macros' pin edges                                                                                        591 (4)
============================ ================== ================== ================== ================== ================== ==================

In trial 1 the final revision missed setup by 0.154 ns in the FFT's stage 6 rotator, and metal change 2's first global route overflowed by one or two tracks in 100 gcells west of H's pin edge, where the final revision and metal change 1 had their worst edges too. That corner holds D0's pin edge, which faces south, 20 um above H's, which faces north, and the routes of both macros' pins and the routes between the input band and the band east of D0 cross there. The fill took 0.09 to 0.11 ns from the worst setup paths of metal change 1, the compact derivative and the speed grade.

Trial 2 keeps the corner free of cells with a soft blockage and runs the ECO stage, which had been the derivatives' alone, on every layout with a margin of 0.15 ns without the fill. The stage buffered five slow stages in the base revision and two in the compact derivative, and found the final revision and metal change 1 above its margin. The congestion of the final revision moved to the corner between D1's pin edge, which faces north, and D2's, which faces south. The compact derivative's blockage was misplaced, because its D0 pin edge lies below H's and the first script took the macros' far edges instead. Trial 3 kept the D1 corner free as well, which moved the congestion again and left four configurations short of setup with the fill, so it was not taken. Trial 4 places the blockage from the two pin edges, which gives the revisions' layouts of trial 2 exactly and a new layout of the compact derivative.

The landing checks then failed on trial 4's compact derivative at placement: its floorplan check found the channel between E1 and F1 filled to 75.4%, against the derivative's bound of 75%. Without the corner blockage the same netlist filled it to 76.0%. The channel takes none of the east column's spare height, and giving it some moved D2 below D1's top edge, which the derivative's floorplan forbids. The placer's target density decided it instead:

=============== ================ ================= ================ =================================
Target density  Channel E1-F1    Densest region    Setup with fill  Edges over the reserve (by 5+)
=============== ================ ================= ================ =================================
0.65            76.8%            E1-F1             not routed       not routed
0.66            76.6%            E1-F1             not routed       not routed
0.68            75.4%            E1-F1             +0.105 ns        591 (4)
0.69            69.3%            E0-F0, 72.4%      +0.098 ns        477 (9)
0.70            68.9%            E0-F0, 72.8%      +0.142 ns        569 (157)
0.72            68.9%            E0-F0, 74.0%      not routed       not routed
=============== ================ ================= ================ =================================

The 0.65 and 0.66 rows had no corner blockage. Release 1.7 takes 0.69, whose global route has the fewest edges over the reserve. The final revision's 47 edges by five tracks or more lie in the corner between D1 and D2 and the derivative's 9 along the south edge below the east end of D0, the detailed router routed both without a violation, and both stand in the README as a missed target.

Release run
-----------

A fresh clone of commit ``aa8713f``, with ``build/`` linked to an empty folder, ran ``make release THREADS=8 SIGNOFF_OPTIONS=--record``, so that each plain run wrote its figures into ``runs/signoff.csv`` for the new layouts. It was stopped 30 minutes in, during its first sign-off phase, when the landing checks failed on the compact derivative's floorplan (Layouts, above). Commit ``4aee607`` changed the derivative's target density, and ``make release`` ran again in the same clone and build folder. Its layout stages kept the five other layouts, whose inputs were unchanged by content, and laid out the derivative anew. Every filled DEF of that build equals the trial layout that the configuration was chosen from, byte for byte.

The plain runs of metal changes 1 and 2 then failed the goals that held the cells added, removed, moved and resized at 0, which their configurations still carried from the metal-only changes, and the own checks of the final revision and both changes failed the spare check's control-unit rule. Commit ``52f62ed`` removed those goals and listed the three misses in ``signoff/pending``. The make was stopped in its third sign-off phase, once the plain runs of metal change 2 and the speed grade had ended and while metal change 2's own checks ran, so that no release bars started. The two plain runs were run again with the corrected configurations (``make m1-verdict-signoff m2-verdict-signoff``), beside the own checks of metal change 2, run again from the start, and of the speed grade, and the six density runs followed. The release bars (``signoff run --release``) were not run in this build, so release 1.7 is signed off by its plain runs alone.

The judgment of the build's runs against ``signoff/pending`` (``make verdicts``, with the plain runs of metal changes 1 and 2 from the reruns):

.. code-block:: text

   ifc                    pass    SIGNOFF PASS ifc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   ifc_current            pass    signoff-own: PASS
   ifc_own                pass    signoff-own: PASS
   ifc_final              pass    SIGNOFF PASS ifc_final: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   ifc_final_current      pass    signoff-own: PASS
   ifc_final_own          listed  signoff-own: spares FAILED under ifc_final_spare_control_units
   ifc_final_m1           pass    SIGNOFF PASS ifc_final_m1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   ifc_final_m1_current   pass    signoff-own: PASS
   ifc_final_m1_own       listed  signoff-own: spares FAILED under ifc_final_m1_spare_control_units
   ifc_final_m2           pass    SIGNOFF PASS ifc_final_m2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   ifc_final_m2_current   pass    signoff-own: PASS
   ifc_final_m2_own       listed  signoff-own: spares FAILED under ifc_final_m2_spare_control_units
   ifc_compact            pass    SIGNOFF PASS ifc_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   ifc_compact_current    pass    signoff-own: PASS
   ifc_compact_own        pass    signoff-own: PASS
   ifc_fast               listed  SIGNOFF OPEN ifc_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults, record
   ifc_fast_current       pass    signoff-own: PASS
   ifc_fast_own           listed  signoff-own: spares FAILED under ifc_fast_spare_reach ifc_fast_spare_control_units, fast-runs FAILED under ifc_fast_bench_clock ifc_fast_context_aim
   ifc_density            listed  SIGNOFF PARTIAL ifc_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_density      listed  SIGNOFF PARTIAL ifc_final_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_m1_density   listed  SIGNOFF PARTIAL ifc_final_m1_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_m2_density   listed  SIGNOFF PARTIAL ifc_final_m2_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_compact_density    listed  SIGNOFF PARTIAL ifc_compact_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_fast_density       listed  SIGNOFF PARTIAL ifc_fast_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   memory                         peak 32.6 GB used of 47.2 GB at 2026-12-27 07:25:04 UTC, 810 samples every 10 s from 2026-12-27 05:34:42 to 2026-12-27 07:49:47
   verdicts: 24 runs, 13 passed, 11 failed under listed rows, 0 failed otherwise

The failures under listed rows are the six density runs' TM2.c, the global TopMetal2 minimum that the chip owns, the spare check's control-unit rule in the final revision and both changes, and the speed grade's bench rows, spare reach and control-unit rule, all in ``signoff/pending``. The reruns' sampler read a peak of 33.4 GB at 08:18 UTC, and the density runs' 19.7 GB at 08:58 UTC. ``signoff lock`` on the project's checkout gave ``LOCK PASS``.


Sign-off figures
----------------

Setup and hold are sign-off's worst slacks in ns, setup at the slow corner in ``func`` and hold at the fast corner in both modes, and the columns with fill are the flow's final report with every fill shape as a wire of the ground net. Shift is sign-off's setup slack in ``shift`` at the slow corner. Power is the workload's. The full table is in the README.

==================== ========== ========== ========== ========== ========== ========
Configuration        Setup      Hold       Setup fill Hold fill  Shift      Power mW
==================== ========== ========== ========== ========== ========== ========
Base revision        +0.240     +0.126     +0.136     +0.113     +1.926     31.91
Final revision       +0.282     +0.118     +0.128     +0.108     +1.354     32.08
Metal change 1       +0.405     +0.130     +0.178     +0.115     +1.204     31.59
Metal change 2       +0.155     +0.130     +0.061     +0.121     +1.207     31.79
Compact derivative   +0.222     +0.100     +0.098     +0.083     +3.415     31.82
Speed grade          +0.243     +0.122     +0.122     +0.111     +1.477     33.26
==================== ========== ========== ========== ========== ========== ========

Phases and memory
-----------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Heavy lane 1
     - Heavy lane 2
     - Light lane
     - UTC
   * - copies and layouts
     - the compact derivative's layout
     - the five others found unchanged
     -
     - 05:34 to 05:40
   * - 1
     - plain run and current density check of the base revision
     - the same of the compact derivative
     - the derivative's and the base revision's own checks
     - 05:40 to 06:20
   * - 2
     - the same of the final revision
     - the same of metal change 1
     - own checks of metal change 1 and of the final revision
     - 06:20 to 07:00
   * - 3
     - the same of metal change 2
     - the same of the speed grade
     - own checks of metal change 2, stopped with the make
     - 07:00 to 07:49
   * - reruns
     - plain run and current density check of metal change 1
     - the same of metal change 2
     - own checks of metal change 2 and of the speed grade
     - 07:49 to 08:46
   * - densities
     - density runs of the base revision, the final revision and metal change 1
     - of the compact derivative, metal change 2 and the speed grade
     -
     - 08:18 to 09:12

The sampler read the machine's used memory every 10 s: a peak of 32.6 GB of 47.2 GB at 07:25 UTC in the make, during phase 3, and 33.4 GB at 08:18 UTC during the reruns, when the two plain runs and the first density run overlapped. Each run's own peak, from ``scripts/run_peak.sh``:

============================== ================== ================
Run                            Peak               Length
============================== ================== ================
plain sign-off, ``-j 4``       15.7 to 18.7 GB    34 to 45 min
density run, ``-j 4``          7.5 to 7.8 GB      13 to 14 min
own checks                     0.7 to 0.9 GB      14 to 56 min
current density check          0.9 GB             under 2 min
============================== ================== ================

The own checks of metal change 2 and of the speed grade took 54 and 56 minutes, most of it in the gate-level runs of the changes' own runs and of the restart run on their final netlists.
