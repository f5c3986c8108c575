Metal change 2 stage
====================

Metal change 2 is the first change made with the stage that keeps every mask above Metal3 (Metal-only changes, Keeping the upper masks). The stage was developed on metal change 1's routed database of the release 1.4 build, with the connection list ``eco/metal_change_2.tcl`` as it stood at each run, and each of its steps was run by hand until the whole stage ran clean. The runs below decided its shape. The release 1.5 build then ran it through ``make m2-layout`` and gave the same layout as the last run here (run record Release 1.5).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Result
     - Cause and fix
   * - 1
     - cut
     - failed: ``cut: FAIL net _030831_ keeps a wire on a pin that has left it``
     - Both loads of the span count's zero-detect moved to a spare. The leaf removal stopped at a Via3 on the branch to one load, because it would not remove a statement above Metal3, and the wire between the two loads then had two live ends. The branch is now traced through every layer and only the deletion is limited to Metal3 and below.
   * - 2
     - cut
     - failed: the same message on ``spare_051_tie_0``
     - The tie net runs on Metal1 through a spare's lost pin on to a kept one, so the pin is not the end of a branch. Such a wire is now removed, and the kept pins that it served join their net again like new pins.
   * - 3
     - scratch route
     - stopped: 29 router markers, 13 of spacing, 10 of minimum area and 6 shorts
     - Three causes. The held wiring left out at the pins where a connection starts took other nets' shapes too, which left their wires short of minimum area; now only the joined net's own shapes are left out. A marker between a connection and the net that it joins is no fault once they are spliced, and is no longer counted. A Via3 left as a stub stood on its Metal3 enclosure alone; its Metal3 landing is now kept.
   * - 4
     - scratch route
     - stopped: 13 markers, among them shorts at the pins of spare_113 with the held tie wiring
     - The tie nets held in place left the router no access to the spares' pins. A touched net that lies wholly on Metal3 and below is now removed whole and routed again, which frees the spares' surroundings without touching any upper mask.
   * - 5
     - scratch route
     - stopped: 3 markers, spacing to a cell at the kept pin ``_038468_/B`` and to ``u_regs.response_data[17]`` at ``_043038_/A``, and a short under spare_113's buffer
     - The two kept pins are crowded, and spare_113's buffer lies under another net's Metal2. The change now names another kept pin for those two joins (``fanout30331/A`` and ``rebuffer33248/A``) and takes spare_078's buffer.
   * - 6
     - scratch route
     - routed: no marker on a connection, 5 on held wiring alone; the DEF could not be written
     - One held shape of the aggregation bus is 5 nm wide, which a special wire cannot be in a DEF. The held wiring is now removed before the session writes the connections.
   * - 7
     - scratch route
     - stopped: 7 markers, two of them cut shorts within a connection
     - A trial gave the kept wiring at a starting pin to the connection as its own fixed wiring instead of leaving it out. The router then placed its vias beside the kept ones. Not adopted.
   * - 8
     - check of the spliced layout
     - failed: 5 router violations, 2 cut shorts and 3 spacing markers, each within one net
     - The cut shorts were a via that a connection repeats at its starting pin, written twice; the splice now writes each statement once. The spacing markers were notches between a connection's Metal2 and its net's kept Metal2 at the pin; the check now fills each with a patch of the net's metal and runs again.
   * - 9
     - whole stage
     - clean: 45 connections routed on Metal1 to Metal3, 3 notches filled, no router violation, no antenna violation, 95 s
     - Extraction, timing, GDS and views followed as for a revision.

The spliced layout of run 9 kept every layer from Via3 up, shape for shape, in the comparison of its GDS with metal change 1's:

.. code-block:: text

   gds: Metal1.drawing 8/0 differs, XOR 7.067 um2, 0 unmatched texts, allowed
   gds: Metal2.drawing 10/0 differs, XOR 354.767 um2, 0 unmatched texts, allowed
   gds: Via1.drawing 19/0 differs, XOR 3.152 um2, 0 unmatched texts, allowed
   gds: Via2.drawing 29/0 differs, XOR 10.929 um2, 0 unmatched texts, allowed
   gds: Metal3.drawing 30/0 differs, XOR 741.159 um2, 0 unmatched texts, allowed
   gds: 36 layers, 5 differ, report build/m2/layout/ifc/final/gds_compare.rpt, 131 s in all
   gds: PASS only allowed layers differ

Before and after
----------------

============================================ =========================== ===========================
Figure                                       Metal change 1              Metal change 2
============================================ =========================== ===========================
masks that differ from the revision before   9 (Metal1 to Metal5,        5 (Metal1 to Metal3,
                                             Via1 to Via4)               Via1, Via2)
touched nets                                 18, every one routed whole  44: 11 new, 22 routed whole
                                                                         on Metal3 and below, 11 cut
                                                                         and joined again
setup / hold slack through the moved pins    +2.695 / +0.265 ns          +2.147 / +0.147 ns
flip-flops on a chain                        none                        3, on chains 1 to 3
stage run time                               not recorded                95 s
============================================ =========================== ===========================

Not done or not checked
-----------------------

* The joins start at a kept pin, not at the nearest point of the kept wire, and two of them name a pin by hand. A change whose new pins lie far from any kept pin of their net gets longer joins than it needs.
* Two nets keep a piece of Metal4 that served only pins that left them and now joins nothing. The pieces carry no signal and stay in the GDS, and the layout's antenna and rule checks pass with them.
* The stage's checks were seen to fail on real faults during its development (runs 1, 2 and 8 above), and the splice's check of the layers is seen to fail on a copy of the connections with one wire moved onto Metal4 (``make m2-splice-bad``, in the change's own checks). The scratch session's stop on a connection that needs Metal4 was seen only as router markers (runs 3 to 5 and 7), not on a connection that cannot be routed at all below Metal4.
