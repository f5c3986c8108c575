Release 1.1
===========

Release 1.1 is both revisions from one clean build of commit ``c7618fc``, after the power work of run record Power of release 1.1. A fresh clone of that commit, with an empty build folder, ran ``make release THREADS=8``. It synthesized and laid out the base revision, ran its sign-off and own checks beside the final revision's layout, judged the final revision against the base revision's routed DEF, and then ran the release bars on both revisions side by side. The whole build took 72 minutes.

.. code-block:: text

   ifc                SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_own            signoff-own: PASS
   ifc_final          SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_own      signoff-own: PASS
   ifc_release        SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_final_release  SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults

The release bars gave the verdict of the plain runs on both revisions. The lock check had nothing to compare in the clone, which holds no copy of the locked files beside it. ``signoff lock`` run on the same clone against the locked files gave ``LOCK PASS``, and CI runs the lock check at every landing. The record check compared the figures of every run with ``runs/signoff.csv`` and passed. The final DEF of each revision is identical to that of the build whose figures the file records. The goals check passed on both revisions, the workload power among them.

====================================== ============== ===============
Figure                                 Base           Final
====================================== ============== ===============
setup slack, func, slow corner         0.310 ns       0.463 ns
setup slack, shift, slow corner        1.760 ns       2.053 ns
hold slack, fast corner                0.089 ns       0.129 ns
clock-pin slew at typical              74 ps          66 ps
clock-pin slew at slow, both modes     117.7 ps       103.1 ps
port skew                              203 ps         232 ps
synthesized cells                      45,072         45,868
clock gates added by synthesis         1,017          1,028
placed cells                           59,090         60,065
power, workload                        31.47 mW       31.48 mW
power, release 1.0                     37.67 mW       38.30 mW
static IR drop                         0.035%         0.036%
lines and branches covered             99.9%, 99.6%   99.7%, 99.5%
mutants caught, all and control        100%, 100%     100%, 100%
transform and latency                  512, 1,525     512, 1,526
scan chains                            6 of 1,373     6 of 1,379
====================================== ============== ===============

The clock-pin slew at the slow corner comes from the flow's final report, the other figures from sign-off. The own checks passed on both layouts: the scan shift simulation through all six chains, the four-state run from both resets, 144 bus bits through two register stages each, 433 signal pins on their edges, all 531 lines of outline and pin shapes equal to the base revision's (the final revision against the base revision's routed DEF) and to the committed list of release 1.0, and nothing on TopMetal2 in either DEF or GDS.

The flow's final report read the same setup slack as sign-off within 1 ps in the functional mode at the slow corner (0.309 and 0.462 ns against 0.310 and 0.463 ns). Its static drop report read 0.085% and 0.044% against sign-off's 0.035% and 0.036%. The base revision's figure is about twice that of release 1.0 (0.043%). Its cause was not looked into, since both analyses stay far below the 3% limit. The global route of the base revision left 2,071 gcell edges above the reserved capacity by 4,435 tracks, and the final revision's 1,144 by 2,516, all with free tracks.

The build also wrote the hand-off views of both revisions and the README's pictures. The layout picture and the congestion picture in ``runs/`` were drawn from this build's base revision.

A first clean build of the commit before it, ``7992e29``, gave the same six verdict lines in 60 minutes, and both final DEFs of the two builds are identical. CI then failed its floorplan check on that commit. Hold repair at placement had put a delay cell between two flip-flops of scan chain 4, and the check traced chains through buffers and inverters only. ``c7618fc`` lets the check pass delay cells and adds a logic gate in a chain to the check's bad placement, which the check refuses. It changes no layout, and CI passed on it (7 passed, 0 failed, 9 minutes).

Not run: the kit's extra DRC rules, which a release leaves out above 10,000 cells, and DRC density. The static drop is fed at the modelled TopMetal2 crossings of ``signoff/ifc_sources.toml``. No Liberty view is judged by sign-off.
