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

A fresh clone of commit ``c195e7d``, with ``build/`` linked to an empty folder, ran ``make release THREADS=8`` once and without a stop, from 10:09 to 14:23 UTC (254 minutes; exit 0). It laid out all six configurations, ran the plain sign-off runs with the kit's extra rules, the current density checks, the own checks, the density runs and the release bars (``signoff run --release``) of all six, and judged every run against ``signoff/pending`` (``make verdicts``):

.. code-block:: text

   ifc                    pass    SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_current            pass    signoff-own: PASS
   ifc_own                pass    signoff-own: PASS
   ifc_final              pass    SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_current      pass    signoff-own: PASS
   ifc_final_own          listed  signoff-own: spares FAILED under ifc_final_spare_control_units
   ifc_final_m1           pass    SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_current   pass    signoff-own: PASS
   ifc_final_m1_own       listed  signoff-own: spares FAILED under ifc_final_m1_spare_control_units
   ifc_final_m2           pass    SIGNOFF PASS ifc_final_m2: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m2_current   pass    signoff-own: PASS
   ifc_final_m2_own       listed  signoff-own: spares FAILED under ifc_final_m2_spare_control_units
   ifc_compact            pass    SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_compact_current    pass    signoff-own: PASS
   ifc_compact_own        pass    signoff-own: PASS
   ifc_fast               listed  SIGNOFF OPEN ifc_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults
   ifc_fast_current       pass    signoff-own: PASS
   ifc_fast_own           listed  signoff-own: spares FAILED under ifc_fast_spare_reach ifc_fast_spare_control_units, fast-runs FAILED under ifc_fast_bench_clock ifc_fast_context_aim
   ifc_density            listed  SIGNOFF PARTIAL ifc_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_density      listed  SIGNOFF PARTIAL ifc_final_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_m1_density   listed  SIGNOFF PARTIAL ifc_final_m1_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_final_m2_density   listed  SIGNOFF PARTIAL ifc_final_m2_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_compact_density    listed  SIGNOFF PARTIAL ifc_compact_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_fast_density       listed  SIGNOFF PARTIAL ifc_fast_density (not signed off): 0 passed; open: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   ifc_release            pass    SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_final_release      pass    SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_release   pass    SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m2_release   pass    SIGNOFF PASS ifc_final_m2: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_compact_release    pass    SIGNOFF PASS ifc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_fast_release       listed  SIGNOFF FAIL ifc_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults, each open in the plain run
   memory                         peak 33.1 GB used of 47.2 GB at 2026-12-27 12:03:31 UTC, 1520 samples every 10 s from 2026-12-27 10:09:38 to 2026-12-27 14:23:14
   verdicts: 30 runs, 18 passed, 12 failed under listed rows, 0 failed otherwise

Every plain run and every release run compared its figures with ``runs/signoff.csv`` (check ``record``) and passed it. The failures under listed rows are the six density runs' TM2.c, the global TopMetal2 minimum that the chip owns, the spare check's control-unit rule in the final revision and both changes, and the speed grade's bench rows, spare reach and control-unit rule, all in ``signoff/pending``; the speed grade's release run fails the four checks that are open in its plain run. ``signoff lock`` on the project's checkout gave ``LOCK PASS``.

An earlier build of the release, whose make was stopped twice and resumed in the same folder across commits ``aa8713f`` and ``4aee607``, ran no release bars; its plain runs of metal changes 1 and 2, rerun after commit ``52f62ed`` removed the metal-only goals from their configurations, wrote ``runs/signoff.csv``. The six unfilled and six filled DEFs of the release build equal that build's byte for byte, and so the trial layouts that the configurations were chosen from (Layouts, above). Its six GDS files have the same sizes and differ only inside the date fields of the library's and each cell's begin records, read record by record. The figures of every plain sign-off run and every current density check equal the earlier build's, times aside.

Sign-off figures
----------------

Figures are the release build's. Setup and hold are sign-off's worst slacks in ns, setup at the slow corner in ``func`` and hold at the fast corner in both modes, and the columns with fill are the flow's final report with every fill shape as a wire of the ground net. Shift is sign-off's setup slack in ``shift`` at the slow corner. Power is the workload's. The full table is in the README.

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

Times are UTC, from the release build's logs.

.. list-table::
   :header-rows: 1

   * - Phase
     - Heavy lane 1
     - Heavy lane 2
     - Light lane
     - UTC
   * - copies and layouts
     - the patched copies, then all six layouts side by side at 8 threads
     -
     -
     - 10:09 to 10:20
   * - 1
     - plain run and current density check of the base revision
     - the same of the compact derivative
     - the derivative's and the base revision's own checks
     - 10:20 to 10:59
   * - 2
     - the same of the final revision
     - the same of metal change 1
     - own checks of metal change 1 and of the final revision
     - 10:59 to 11:38
   * - 3
     - the same of metal change 2
     - the same of the speed grade
     - own checks of metal change 2
     - 11:38 to 12:26
   * - 4
     - release run of the base revision
     - release run of the compact derivative
     - own checks of the speed grade, then the base revision's density run
     - 12:26 to 13:25
   * - 5
     - release run of the final revision
     - release run of metal change 1
     - density runs of the compact derivative, the final revision and metal change 1
     - 13:25 to 13:59
   * - 6
     - release run of metal change 2
     - release run of the speed grade
     - density runs of metal change 2 and the speed grade
     - 13:59 to 14:23

The sampler read the machine's used memory every 10 s, 1,520 samples: a peak of 33.1 GB of 47.2 GB at 12:03 UTC, in phase 3, when the plain runs of metal change 2 and the speed grade overlapped. Each run's own peak, from ``scripts/run_peak.sh``:

============================== ================== ================
Run                            Peak               Length
============================== ================== ================
plain sign-off, ``-j 4``       15.9 to 18.1 GB    36 to 40 min
release run, ``-j 4``          11.3 to 14.9 GB    21 to 23 min
density run, ``-j 4``          7.5 to 8.4 GB      10 to 12 min
own checks                     0.7 to 1.0 GB      13 to 47 min
current density check          0.8 to 0.9 GB      under 2 min
============================== ================== ================

The own checks of metal change 2 and of the speed grade took 47 minutes each, most of it in the gate-level runs of the changes' own runs and of the restart run on their final netlists, and the speed grade's held phase 4 open after both release runs had ended at 12:49.
