Release 1.2
===========

Release 1.2 makes both revisions ready for a metal-only change. Every layout carries clusters of spare cells (Specification, Spare cells), and the global route leaves room where a late change would need free tracks. The function at the ports, the outline, the pins and their order are those of release 1.1.

Release 1.2 is both revisions from one clean build of commit ``a9b959a``. A fresh clone of that commit, with an empty build folder, ran ``make release THREADS=8``, which built and judged both revisions and then ran the release bars on both. The whole build took 59 minutes.

.. code-block:: text

   ifc                SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_own            signoff-own: PASS
   ifc_final          SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_own      signoff-own: PASS
   ifc_release        SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_final_release  SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared the figures of every run with ``runs/signoff.csv`` and passed. Those figures were recorded from a build of commit ``cb26829``'s flow in a working folder, whose layouts this build reproduced. A first clean build of ``cb26829`` was stopped after 15 minutes, when CI on that commit failed its floorplan-bad step: the check's bad placement had put its AND gate onto a spare flip-flop, which is on no chain and which the floorplan check leaves to the spare check. ``a9b959a`` puts the gate into a real chain and changes no layout, and CI passed on it (9 passed, 0 failed). The goals check passed on both revisions, with the workload power goals of release 1.1 (32.0 and 32.5 mW). The lock check had nothing to compare in the clone, which holds no copy of the locked files beside it. ``signoff lock`` run on the project's checkout against the locked files gave ``LOCK PASS``, and CI runs the lock check at every landing. The build also wrote the hand-off views of both revisions, and the layout, congestion and spare pictures in ``runs/`` were drawn from its base revision.

Spare cells
-----------

The flow inserts the clusters after the first global placement, fixed and marked against repairs, on a diamond lattice of 220 by 110 um, with more clusters beside the control units' registers and where a placed cell or a channel was still out of reach.

================================================ ============== ===============
Figure                                           Base           Final
================================================ ============== ===============
clusters on the lattice                          110            110
clusters beside the control units' registers     14             14
clusters added for reach                         15             16
clusters of logic, sequential and control kinds  93, 32, 14     94, 32, 14
spare cells (without ties)                       2,469          2,486
tie cells of the spares                          741            746
flip-flops and clock gates among them            60 and 46      60 and 46
cell area of spares and ties                     34,314 um2     34,521 um2
farthest cell from a spare of each logic kind    135.5 um       141.7 um
farthest cell from a spare flip-flop or gate     368.6 um       357.4 um
================================================ ============== ===============

The own spare check (``make spares``) passed on both final layouts: every kind in the planned number, every cluster in its box and fixed at its planned size, every input on a tie cell of its own cluster with at most seven inputs a tie, every output open, every clock gate on its unit's clock tree with its flip-flops behind it, the reach of each kind within the plan's 150 and 400 um, and each control unit's registers on average no farther from a cluster's centre than the other cells (the registers 57 um, the ring node 58, the packer 65, the detector 55 and the span extractor 62 um in the base revision, against 65 um). ``make spares-bad`` saw it fail on a layout without the registers' cluster and on one in which a spare NAND2 drives a cell of the design. CI runs both on the placed layout at every landing.

The spare flip-flops are clocked from their cluster's clock gate, whose enable is tied low, because sign-off refuses a register clock pin that no clock reaches (``constrained``, and ``structure`` calls such a pin undriven). A first trial with the flip-flops' clocks tied low failed both checks on 125 flip-flops. Sign-off's power check puts the 46 spare clock gates at 0.083 mW of the base revision's 31.69 mW, and all other spares at 0.0004 mW of leakage. The flip-flops behind them never toggle. The tree reaches 46 more sinks, and its skew fell from 378 to 278 ps (sign-off's clock skew) with the new floorplan, so no skew could be laid to the spares. The flip-flops are on no scan chain, and their reset and scan inputs are tied low.

Routing room
------------

Release 1.1 left 2,071 gcell edges above the reserved capacity in the base revision, 201 of them by five tracks or more, against 855 in release 1.0. Two hot spots held most of them, and a third cause ran under every supply strap.

The gap between E0 and P carried every route between the band above P and the rest of the centre strip. P stood with its pins up under a 150 um band that held the span extractor's and packer's logic, and the only ways out of that band were the gaps of 131 and 148 um beside P, which soft blockages kept free of cells. At the middle of the west gap 400 nets crossed against about 233 free tracks on Metal2 and Metal4. P now stands near the north edge with its pins down, under a 60 um band that holds little more than the egress output registers, so its logic lies in the open strip below it.

The strip between D0 and H held the twiddle multiplier of FFT stage 6, which in release 1.0 had stood under D0. There it pushed the multiplier of stage 2 under D0's east end, where the bus, the DDC inputs and the FFT's loop through the framer pass. Under D0's east end 710 nets crossed, against 517 in release 1.0. The input band under D0 is now 240 um instead of 200, and the multiplier of stage 6 fits under D0 again. The scan-enable tree now hangs each clock gate beside the registers that it clocks, where the 1,017 gates from synthesis had been grouped eight to a buffer in netlist order, which made 129 tree nets of about 1 mm each across both hot spots.

With those fixes and the spares the base revision still had 220 edges above the reserve, one of them by five tracks. 70 of its 130 vertical edges lay under a TopMetal1 strap and had 7 tracks where others have 15 to 17, because the via stack from each rail to the strap was as wide as the 4 um strap and blocked Metal2 and Metal4 under it. The stacks now have two columns of cuts, which left 34 edges in the base revision.

The table gives the global route after its repairs, from the gcell grid of each build's routed database (``build/ifc/route/congestion_layers.rpt``, written by ``make congestion-picture``; for the earlier releases the same script read their builds' databases).

============ ================================ ================================ ================================
Layer        Release 1.0, base                Release 1.1, base                Release 1.2, base and final
============ ================================ ================================ ================================
Metal2       533 edges, 115 by five or more   814 edges, 184 by five or more   8 and 1, none by more than one
Metal3       70                               526, 17 by five or more          16 and 96, none by more than one
Metal4       223                              392                              4 and 0
Metal5       29                               339                              6 and 26, none by more than one
all          855                              2,071, 201 by five or more       34 and 123, none by more than one
============ ================================ ================================ ================================

Every edge above the reserve has free tracks, and detailed routing ends with no violation. The congestion picture (``runs/ifc_congestion.png``) shows the base revision.

Before and after
----------------

================================= ================ ================ ================ ================
Figure                            Base, 1.1        Base, 1.2        Final, 1.1       Final, 1.2
================================= ================ ================ ================ ================
setup slack, func, slow corner    0.310 ns         0.176 ns         0.463 ns         0.212 ns
setup slack, shift, slow corner   1.760 ns         1.450 ns         2.053 ns         1.341 ns
hold slack, fast corner           0.089 ns         0.117 ns         0.129 ns         0.127 ns
clock-pin slew at typical         74 ps            58 ps            66 ps            57 ps
port skew                         203 ps           145 ps           232 ps           168 ps
placed cells                      59,090           61,851           60,065           62,297
placed cell area                  1,031,880 um2    1,062,543 um2    1,047,197 um2    1,076,505 um2
utilization outside the macros    56.1%            57.8%            56.9%            58.5%
wire length                       4.49 m           4.08 m           4.55 m           4.20 m
power, workload                   31.47 mW         31.69 mW         31.48 mW         31.85 mW
clock power                       5.92 mW          6.32 mW          5.66 mW          6.34 mW
static IR drop                    0.035%           0.111%           0.036%           0.112%
lines and branches covered        99.9%, 99.6%     99.9%, 99.6%     99.7%, 99.5%     99.7%, 99.5%
mutants caught, all and control   100%, 100%       100%, 100%       100%, 100%       100%, 100%
transform and latency             512, 1,525       512, 1,525       512, 1,526       512, 1,526
scan chains                       6 of 1,373       6 of 1,373       6 of 1,379       6 of 1,379
================================= ================ ================ ================ ================

Utilization is the placed cell area over the core outside the macros (1,839,780 um2), and the spares take 1.9 points of it. The synthesized netlists are those of release 1.1 (45,072 and 45,868 cells). The setup slack fell by 0.13 and 0.25 ns, and the worst paths now end in the FFT's stage 4, in its butterfly and delay line, and in its stage 6 rotator. Power rose by 0.22 and 0.37 mW, mostly in the clock tree, and both revisions stay within release 1.1's goals.

The static drop rose from 0.035% to 0.111% because each crossing of a rail and a strap now has two columns of cuts instead of a stack across the strap, still far inside the 3% limit. The flow's own drop report read 0.130% and 0.125% against sign-off's 0.111% and 0.112%. Its worst place lies on the aggregation bus's second stage by the west edge in the base revision and on a hold buffer by the west edge in the final revision. The release 1.1 gap between the two analyses and its cause are in run record Static IR drop, flow against sign-off.

The own checks passed on both layouts: the scan shift simulation through all six chains, the four-state run from both resets, 144 bus bits through two register stages each, 433 signal pins on their edges, all 531 lines of outline and pin shapes equal to the base revision's and to the committed list of release 1.0, nothing on TopMetal2, and the spare check above. The final revision's sign-off held its pins, pin order and outline to the base revision's routed DEF.

Not run: the kit's extra DRC rules, which a release leaves out above 10,000 cells, and DRC density. The static drop is fed at the modelled TopMetal2 crossings of ``signoff/ifc_sources.toml``. No Liberty view is judged by sign-off. No metal-only change has been made on these layouts yet, so the spares' use is argued in the Design review, not shown.
