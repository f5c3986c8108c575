Metal-only changes
==================

A revision whose base layers are out can still take a small functional change in its metal and via layers. The change reconnects spare cells that every layout carries (Specification, Spare cells) and leaves every cell, tie cell and filler where it is and at its size, so that the masks of the base layers are reused.

Layers
------

======================================== ================================================================
Layers                                   In a metal-only change
======================================== ================================================================
Activ, GatPoly, Cont and the implants    never change; they hold every cell, spares and fill included
Metal1 to Metal5, Via1 to Via4           may change where the change routes or removes a wire
TopVia1, TopMetal1                       never change; they hold the supply straps, which are the pins
TopVia2, TopMetal2                       the block draws nothing on them
======================================== ================================================================

Each masking layer that differs costs a new mask, so a change is routed to touch as few layers as it can. The change record names every Metal and Via layer whose shapes differ from the revision's GDS, from a comparison of the two GDS files layer by layer.

``make gds-compare GDS_BEFORE=GDS GDS_AFTER=GDS`` makes that comparison. It takes the XOR of every layer and datatype under ``ifc``, compares the texts by place and string, and writes a table with the kit's layer name, the shape counts of both files and the XOR area of each layer. It fails when a layer other than Metal1 to Metal5 and Via1 to Via4 differs, when the bounding box of ``ifc`` changes, or when a file cannot be read. A layer is the same when its XOR is empty and its texts match. Its shape counts can still differ, because a mask is made from the merged area of its shapes.

Procedure
---------

A change starts from the routed database of the revision that it alters (``12_final.odb`` of that revision's build), never from an earlier stage, because only that database has the placed fill and routing of the masks that are out. The change is a scripted stage of its own, whose inputs are that database and the change's gate list. It runs the steps below.

1. Work out the gates from the re-synthesized cone of the patched RTL, or by hand, as a list of spare cells and the pins that each must join.
2. Pick for each gate the spare of its kind nearest its driver and its loads, and check the new wire lengths against the reach that the Specification derives.
3. Clear the marks that keep repairs off the chosen spares and their tie nets, since the database refuses to reconnect marked pins. Start an incremental global route, then move each chosen spare input from its tie net onto the design net that it must read, and each design pin that must read a new value onto the spare's output. A spare flip-flop keeps its clock pin on its cluster's clock gate. The gate's enable moves from its tie onto the enable of the clock that the new register has in the RTL (a unit's gated clock), or onto the cluster's high tie cell for the free-running clock. Its test enable stays on its tie, because the first-level ``scan_en`` nets already drive the fanout limit of 8 and the new register is on no chain. The flip-flop's reset pin moves onto its domain's reset, and its scan pins stay tied low.
4. Destroy the routed wires of every net whose pins changed, and of nothing else, then end the incremental global route and run detailed routing. The router routes the nets without wires and may move a few neighbouring wires to make room.
5. Repair hold on the new paths with spare buffers and delay cells only. No repair that adds, moves or resizes a cell may run.
6. Extract, write the DEF, the netlist and the GDS with the revision's fill as it was, and write the views.

The stage writes its database under a folder of its own, so the revision that it changes stays buildable and comparable.

Sign-off
--------

A change has a sign-off configuration of its own. Its ``[frozen]`` section starts from the changed revision's routed DEF and keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``. Its synthesized netlist is that of the re-synthesized patched RTL, so ``equiv`` proves the changed layout equal to the new RTL and ``rtl`` compares it with the new RTL. Its bench is the patched bench, and its goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and the changed revision's workload power within its goal. Every other check runs as for the revision, with the own checks on the changed layout.

The own spare check on the changed layout reads the list of spares that the change used, one instance name a line (``make spares SPARES_USED=FILE``). Every listed spare must have an input off its cluster's ties or a load on its output, and every other spare must still be tied and open, so the list is exact. A spare flip-flop keeps its clock pin on its cluster's clock gate, and a listed flip-flop needs that gate in the list too, because the gate's enable is otherwise tied low. Counts, places and masters are judged for all spares, and the reach for the unused ones alone, which shows what the change leaves for the next one.

Spare-cell map
--------------

The map below shows the spare clusters of the base revision over its floorplan, from the release 1.2 build (``make readme-pictures``). Every cluster holds the logic kinds, and about one in three also a flip-flop and a clock gate. Every standard cell lies within 150 um of a spare of each logic kind and within 400 um of a spare flip-flop and clock gate. The flow lists the clusters, their boxes and their kinds in ``build/ifc/place/spare_clusters.txt``, and the own spare check (``make spares``) prints the largest distance for each kind.

.. image:: ../runs/ifc_spares.png
