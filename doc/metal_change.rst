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

Each masking layer that differs costs a new mask. The change record names every Metal and Via layer whose shapes differ from the revision's GDS, from a comparison of the two GDS files layer by layer.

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

A bench holds twelve runs at most, and the final revision's bench already has twelve. A change's new run is therefore sign-off's extra bench, which its coverage and mutant checks count but its bench check and the release bars do not. The project runs it itself with the simulator on the patched RTL (``make m1-seen``, in CI) and on the change's final netlist (``make m1-seen-netlist``, in the change's own checks), and ``make m1-seen-bad`` sees it fail on the changed revision's RTL.

The own spare check on the changed layout reads the list of spares that the change used, one instance name a line (``make spares SPARES_USED=FILE``). Every listed spare must have an input off its cluster's ties or a load on its output, and every other spare must still be tied and open, so the list is exact. A spare flip-flop keeps its clock pin on its cluster's clock gate, and a listed flip-flop needs that gate in the list too, because the gate's enable is otherwise tied low. Counts, places and masters are judged for all spares, and the reach for the unused ones alone, which shows what the change leaves for the next one.

Metal change 1
--------------

The first change of the final revision adds ``STATUS`` bit 2, ``OVERFLOW_SEEN``, and raises ``ID`` to 0x49464303 (Parity, Metal change 1). Its RTL is a second patch after the parity patch, and its connections are listed in ``eco/metal_change_1.tcl``, which ``make m1-layout`` applies to the final revision's routed database with ``flow/metal_change.tcl``. The stage first checks the driver of every design net that the change reads, so that it stops on a database of another build.

The figures below are from the release 1.3 build of all three configurations (run record Release 1.3), whose change picture is ``runs/ifc_final_m1_change.png``.

The gates were worked out by hand from the final revision's netlist. The flag is a register in the span extractor's clock domain, so the spare flip-flop hangs on its cluster's clock gate with the gate's enable on the datapath clock enable, as the span extractor's own gate has it. Its next state is the overflow count's enable, or the flag held while no restart comes. The two read values need one multiplexer each. While ``STATUS`` is addressed, the read value of bit 2 is 0, so a multiplexer selected by the ``STATUS`` decode passes the flag without changing any other read. While ``ID`` is addressed, bit 0 is 0, and a multiplexer with both its select and its 1 input on the ``ID`` decode gives the read value or 1. All six spares are in cluster ``spare_110``, the control cluster beside the register block, between the response register and the span extractor's overflow count.

===================== ========= ================================================= ======================== ==========
Spare                 Kind      Pins                                              From drivers (um)        To loads (um)
===================== ========= ================================================= ======================== ==========
``slgcp_1_0``         slgcp_1   GATE on the datapath clock enable                 190.9                    0.0
``sdfrbpq_1_0``       sdfrbpq_1 D from the inverter, RESET_B on the core reset    191.1                    17.6
``a21oi_1_0``         a21oi_1   flag and restart inverted, overflow count enable  221.3                    20.5
``inv_1_0``           inv_1     next state of the flag                            20.5                     15.4
``mux2_1_0``          mux2_1    read value of bit 2, flag, ``STATUS`` decode      274.2                    85.2
``mux2_1_1``          mux2_1    read value of bit 0, ``ID`` decode twice          187.0                    38.2
===================== ========= ================================================= ======================== ==========

Distances are Manhattan between cell centres, to the farthest driver of an input and the farthest load of the output. The longest wires are the inputs that come from the span extractor and the read multiplexer, about 200 to 270 um away, and every path through them has at least 2.69 ns of setup slack at the slow corner. The clock gate's test enable and the flip-flop's scan pins stay tied low, so the flag is on no scan chain.

The stage moves 20 pins and routes 18 nets again: the 8 design nets that gained or lost a pin, the 5 new nets and the 5 tie nets that lost pins. The router also moved the wire of one neighbouring net, on Metal1 to Metal3. The worst slack through a moved pin is 2.695 ns of setup (read value of bit 2, slow corner, functional mode) and 0.265 ns of hold (the flag's own loop, fast corner). No hold repair was needed, and no spare buffer or delay cell is used.

Nine masks differ from the final revision: Metal1 to Metal5 and Via1 to Via4. Metal1 and Via1 change with any pin that moves, and Metal2, Via2 and Metal3 carry the new wires. Metal4, Metal5, Via3 and Via4 change because the stage destroys and routes again the whole wire of every touched net. Six of the eight design nets ran partly on Metal4 and Metal5, and the router uses those layers again for the new routes. Two trial runs of the stage on release 1.2's final database showed that the router cannot simply be held below them. With the wires of the six nets that only gain a load kept, the router joined the new pins to them but still used Metal4 and Metal5. With Metal3 as the router's top layer it stopped, because the aggregation bus's pins on Metal5 then have no access point. A change that keeps those four masks needs the nets that lose a load to be cut where they run on Metal3 or below, and the new wires routed with every other wire held, which the stage does not do.

Keeping the upper masks
-----------------------

The next change can keep Via3, Metal4, Via4 and Metal5 if the touched nets are cut and joined again on Metal3 or below instead of being routed again whole. The steps below replace step 4 of the procedure. They have not been run on any layout, and metal change 1 was made with the stage as it stands.

1. For each pin that leaves a net, find the branch of the net's wire that ends at that pin and remove its segments from the pin back to the point where the branch leaves the rest of the net. The cut must lie on Metal3 or below. Where the branch climbs to Metal4 or Metal5 before that point, it is cut on its last Metal3 segment, the Metal3 landing under the via above is kept, and the upper part stays in place as an open stub of the net.
2. Keep the rest of each touched net's wire, and every other net's wire, as it is. A net that gains a pin keeps its whole wire, and the new pin is joined to it on Metal3 or below.
3. Route only the new connections, with Metal3 as the router's top layer. In the revision's own database the detailed router stops at that setting, because the aggregation bus's pins on Metal5 then have no access point. The routing is therefore done in a scratch session read from the revision's DEF after the pins have moved, in which every kept wire is held as a special wire. The router takes special wires as fixed metal and routes no special net, so the bus's pins on Metal5 should no longer need an access point and only the open connections are left to route. The new segments are then spliced into the revision's database, each joined to the kept wire of its net.
4. Compare the GDS with the revision's. Metal1 to Metal3 and Via1 to Via2 may differ, and any difference on Via3, Metal4, Via4 or Metal5 fails the change.

Five masks then change instead of nine: Metal1 and Via1 with every pin that moves, and Metal2, Via2 and Metal3 with the cuts and the new wires. A stub left on the upper layers stays part of its net and is extracted and timed with it. A new pin whose net runs only on Metal4 or Metal5 near it needs a longer join on Metal3 or below, and where the lower layers have no room for it the change cannot keep the upper masks.

Spare-cell map
--------------

The map below shows the spare clusters of the base revision over its floorplan, from the release 1.2 build (``make readme-pictures``). Every cluster holds the logic kinds, and about one in three also a flip-flop and a clock gate. Every standard cell lies within 150 um of a spare of each logic kind and within 400 um of a spare flip-flop and clock gate. The flow lists the clusters, their boxes and their kinds in ``build/ifc/place/spare_clusters.txt``, and the own spare check (``make spares``) prints the largest distance for each kind.

.. image:: ../runs/ifc_spares.png
