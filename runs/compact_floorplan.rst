Compact floorplan
=================

The compact derivative puts the netlist of the revisions into 8% less area, at 57% utilization outside the macros where the revisions have 48%. Its floorplan was decided by the trial layouts below, each judged at global placement and global route and most of them carried through detailed routing. Every trial laid out the derivative's patched RTL (45,932 cells, 8,275 flip-flops) with ``make final DERIVATIVE=compact THREADS=8`` in a working folder, with ``flow/compact/settings.tcl`` as it stood for that trial. The overflow columns come from the per-layer report of the second global route (``route/congestion_layers.rpt``), in gcell edges above the reserved capacity, and setup is the worst slack at the slow corner in ``func`` after the global route's repair unless the column says otherwise. The derivative's goal is fewer than 855 edges over the reserve and none over by five tracks or more.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Over the reserve
     - Over by five or more
     - Setup, ``func`` slow (ns)
     - Outcome
   * - t1
     - revisions' arrangement, 2,390.40 x 1,202.04 um, input band 240 um, slots beside D1 open to cells
     - 1,948 (M2 1,051, M3 193, M4 540, M5 164)
     - 268 (M2 260, M3 8)
     - -1.385 at global route, -2.127 after its repair
     - rejected: the slots between S, D1 and D2 filled with about 900 cells each and overflowed by up to 10 Metal2 tracks
   * - t2
     - t1 with the slots kept free of cells and the east column's spare height in the channel between E1 and F1
     - global route stopped (GRT-0116)
     - none routed
     - -0.029 after the clock tree
     - rejected: S, D1 and D2 overlapped in height, and 925 nets had to cross the line at y = 475 um on 668 tracks
   * - t3
     - 2,353.44 x 1,220.94 um, D2 above D1, input band 180 um, stack centred
     - 763 (M2 182, M3 359, M4 23, M5 199)
     - 14 (M2 1, M3 13)
     - +0.495
     - rejected: the band under D0, where the DDC inputs, the bus and D0's pins meet, over by up to 6 Metal3 tracks
   * - t4
     - 2,310.72 x 1,243.62 um, D2 above D1, input band 200 um, stack centred
     - 732 (M2 381, M3 126, M4 180, M5 45)
     - 6 (M2 5, M3 1)
     - +0.450
     - the fewest edges over by five; slot between S and D1 (110 um) the most crowded place
   * - t5
     - t4 with the stack 40 um east
     - 792 (M2 218, M3 354, M4 70, M5 150)
     - 39 (M2 38, M3 1)
     - +0.190; -0.087 in the final report, +0.142 after the ECO stage
     - rejected: the 87 um gap between D0 and H over by up to 8 Metal2 tracks
   * - t6
     - t4 with the stack 20 um east
     - global route stopped (GRT-0116)
     - none routed
     - +0.484 after the clock tree
     - rejected: 680 nets had to leave the band under D0 and H on 828 tracks
   * - t7
     - t4 with the channel between S and T widened to 233 um, so that S overlaps D1 by 60 um
     - 777 (M2 331, M3 170, M4 204, M5 72)
     - 142 (M2 140, M3 2)
     - +0.180 in the final report
     - rejected: the shorter slot between S and D1 still over by up to 8 Metal2 tracks
   * - t8
     - t7 with the stack 20 um west
     - 687 (M2 287, M3 115, M4 190, M5 95)
     - 171 (M2 165, M3 6)
     - +0.191 in the final report
     - rejected: the slot between S and D1 (90 um) over by up to 10 tracks
   * - t9
     - t5 with the first bus stage 150 um west of the centre line and its columns twice as far apart
     - 378 (M2 163, M3 101, M4 71, M5 43)
     - 75 (M2 52, M3 23)
     - -1.999 after the global route's repair
     - rejected
   * - t10
     - t4 with the first bus stage moved as in t9
     - 877 (M2 426, M3 149, M4 237, M5 65)
     - 65 (M2 64, M3 1)
     - +0.185 in the final report
     - rejected: more overflow than t4; the stage stays at the centre
   * - t11
     - t4 again, with the outline frozen
     - 732 (M2 381, M3 126, M4 180, M5 45)
     - 6 (M2 5, M3 1)
     - +0.008 in the final report
     - chosen arrangement; a layout of the base revision's netlist in this floorplan (see below) failed the spare check's reach at 159.7 um, from a tie cell on F0's pin edge
   * - t13
     - t11 with spare clusters that also reach a line 5 um outside each macro's pin edge
     - 836 (M2 381, M3 181, M4 208, M5 66)
     - 48 (M2 47, M3 1)
     - +0.251 in the final report, hold +0.123
     - released; the goal of none over by five is missed
   * - t15
     - t13 with no rows in the slot between S and D1 and in the gap between D0 and H
     - 616 (M2 349, M3 121, M4 96, M5 50)
     - none
     - +0.461; +0.184 in the final report, hold +0.121
     - adopted: no edge over by five, and detailed routing without a violation or antenna

The trials up to t13 show three different kinds of fix. Keeping the slots free of cells (t2) did not help while S, D1 and D2 stood at one height. Moving D2 above D1 (t3 to t8) made the global route complete, and the remaining overflow moved between the slot west of D1 and the gap between D0 and H as the stack moved east or west, with no position that cleared both. Moving the first bus stage off the DDC pins (t9, t10) made it worse. The count of edges over by five or more also changed from 6 to 48 between t11 and t13, whose only difference is five more spare clusters, so the figure depends on the placement's details as much as on the floorplan. The goal of none over by five is therefore listed in ``signoff/pending`` with the best figure and the cause, and the released layout has 48 such edges, all but one on Metal2 in the slot between S and D1. Every trial that reached detailed routing routed without a violation.

Route-only slots without rows
-----------------------------

The slots that carry routes alone kept their rows up to t13. Each row kept its Metal1 rails, and the grid dropped a via stack from each of the two TopMetal1 straps over the slot between S and D1 to every rail below them. The global router counts these stacks as usage on Metal2 to Metal5 in the gcells that they pass. The soft blockage also kept cells out only during global placement, so legalization, the clock tree and repair still put 23 cells (clock gates, flip-flops and buffers) into that slot in t13 and 14 into the gap between D0 and H. Every gcell of the slot was already over the reserve on Metal2 in t4 and t13, by four or five tracks, so a few more routes through it were enough to add many edges over by five.

With ``passage_rows_removed`` set, the floorplan removes the rows over each route-only slot, between the facing macro edges and over their common height, and any piece of a cut row that is narrower than the strap pitch. The grid then draws no rails and no via stacks there, and no cell can be placed there. The flow's floorplan log of t15 reports ``flow: 28 rows cut between D1 and S`` and ``flow: 7 rows cut between D0 and H``. The setting is off by default and the revisions have no route-only slot, so their floorplan databases are byte for byte those of the release 1.4 build.

A global route of t13's clock-tree database with the rails and via stacks of both slots deleted, and nothing else changed, gave 3 edges over by five (Metal2 2, Metal3 1) against 55 from the same database as it stands, and 720 edges over the reserve against 770. The trial t15 then ran the whole flow. Its second global route has no edge over by five on any layer:

.. code-block:: text

   layer    gcells over tracks over  most over over by 5 or more
   Metal2          349        755          4              0
   Metal3          121        134          4              0
   Metal4           96        100          2              0
   Metal5           50         50          1              0

Inside the slot between S and D1 (the 182 gcells whose box lies between the two macros over their common height) every gcell is still over the reserve on Metal2, but by at most three tracks. Metal1, Metal3 and Metal5 have no overflow there in any of the three trials, and the gap between D0 and H has none on any layer.

.. list-table::
   :header-rows: 1

   * - Slot between S and D1
     - t4
     - t13
     - t15
   * - Metal2 gcells over, tracks over, most over
     - 182, 706, 5
     - 182, 768, 5
     - 182, 496, 3
   * - Metal2 gcells over by five or more
     - 5
     - 45
     - 0
   * - Metal4 gcells over, tracks over, most over
     - 132, 132, 1
     - 137, 137, 1
     - 62, 62, 1

The router's own congestion report of the second global route, which the congestion picture draws, has 2 edges at five or more (at the slot's north-east and south-west corners) against 154 in t13. Detailed routing finished with ``flow: 0 router violations and 0 antenna violations after fill``, and the ECO stage found no scene with a miss. The final report gives +0.184 ns setup at the slow corner in ``func`` (t13 +0.251 ns), and +0.375 ns hold at the slow corner and +0.121 ns at the fast one (t13 +0.383 and +0.123 ns). The flow's static drop is 0.135% (t13 0.137%). On t15's DEF and GDS, sign-off's placement, grid, routing, antenna, macros, DRC and LVS checks passed, and so did its slack, clocks, parasitics and electrical checks, with +0.185 ns setup and +0.136 ns hold. The bench, the logic checks, power and static drop at workload power, the spare checks and a whole sign-off run were not run on this trial, and the released layout stays t13 until a release build lays out the derivative again.

Spare checks on the wrong netlist
---------------------------------

The spare checks of trials t7 to t13 were run with a make command that named the trial's folder but not the derivative's RTL. Make then synthesized the base revision's RTL in that folder and laid it out again in the same floorplan before the check ran, so those checks judged a layout of the base revision's netlist (45,072 cells) in the derivative's floorplan, not the trial itself. Their figures are not given above for that reason. One of them, t11's, found a tie cell on F0's pin edge 159.7 um from a cluster, and the fix that t13 carries (clusters that also reach the macros' pin edges) answers that case, which the derivative's netlist has as well. The derivative's own spare check is the one in the release build. The overflow and timing figures above come from each trial's own flow log and global route, before any such check ran.
