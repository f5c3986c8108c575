Metal-only changes
==================

A revision whose base layers are out can still take a small functional change in its metal and via layers. The change reconnects spare cells that every layout carries (Specification, Spare cells) and leaves every cell, tie cell and filler where it is and at its size, so that the masks of the base layers are reused.

Changes laid out anew
---------------------

The mend of the packer's restart (Specification, Enable) changes the final revision's cells, so its base layers are new and no mask of release 1.6 is reused. Metal changes 1 and 2 are therefore laid out by the whole flow from their patched RTL, in the revisions' outline and pins, like the speed grade. Their sign-off configurations keep the final revision's pins, pin order and outline, and their synthesized netlists are those of their own layouts. Their flip-flops are ordinary registers that the flow stitches into the scan chains, and every spare cell of those layouts is unused and left for the next change.

The stages, gate lists and checks of the sections Metal change 1, Keeping the upper masks and Metal change 2 (``eco/metal_change_1.tcl``, ``eco/metal_change_2.tcl``, ``flow/metal_change*.tcl`` and ``scripts/change_*.py``) name nets of release 1.6's layouts. They stay in the repository as the procedure for the next change but are no longer built, and they run at commit ``b046752``, the commit of release 1.6. The figures in those sections are from the builds that each section names.

Layers
------

======================================== ================================================================
Layers                                   In a metal-only change
======================================== ================================================================
Activ, GatPoly, Cont and the implants    never change; they hold every cell, spares and fill included
Metal1 to Metal5, Via1 to Via4           may change where the change routes or removes a wire, fill included
TopVia1, TopMetal1                       never change; they hold the supply straps, which are the pins, and
                                         TopMetal1's fill
TopVia2, TopMetal2                       the block draws nothing on them
======================================== ================================================================

Each masking layer that differs costs a new mask. The change record names every Metal and Via layer whose shapes differ from the revision's GDS, from a comparison of the two GDS files layer by layer.

``make gds-compare GDS_BEFORE=GDS GDS_AFTER=GDS`` makes that comparison. It takes the XOR of every layer and datatype under ``ifc``, compares the texts by place and string, and writes a table with the kit's layer name, the shape counts of both files and the XOR area of each layer. It fails when a layer other than Metal1 to Metal5 and Via1 to Via4 differs, when the bounding box of ``ifc`` changes, or when a file cannot be read. A layer is the same when its XOR is empty and its texts match. Its shape counts can still differ, because a mask is made from the merged area of its shapes.

Fill
----

Each layout carries metal fill (Specification, Metal fill), which sits in the free space of the layers that a change routes on. A change therefore starts from the revision's unfilled routed database, and the fill stage runs again on the changed database. For each layer that the change keeps, the stage copies the revision's fill shapes from its filled DEF, so that those layers and their fill stay identical shape for shape. On each layer that the change may alter, it removes nothing by hand: the layer is filled anew by the same rules and keep-outs, with the revision's setup-critical nets, so that the fill clears the new wires by the same spacing as everywhere else and the free space that a removed wire leaves is filled too. A change that routes its nets again whole (metal change 1) fills Metal1 to Metal5 again and keeps TopMetal1's fill. A change that keeps every mask above Metal3 (metal change 2) fills Metal1 to Metal3 again and keeps the fill of Metal4, Metal5 and TopMetal1. The GDS comparison lets a layer's fill differ exactly where it lets the layer differ, so the masks that may change are the same as without fill, and sign-off's ``[frozen] layers`` holds the kept layers with their fill to the revision's.

Procedure
---------

A change starts from the routed database of the revision that it alters (``12_final.odb`` of that revision's build), never from an earlier stage, because only that database has the filler cells and the routing of the masks that are out, and the metal fill of its filled layout is added again afterwards (Fill, above). The change is a scripted stage of its own, whose inputs are that database and the change's gate list. It runs the steps below.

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

A change can keep Via3, Metal4, Via4, Metal5 and every mask above if the touched nets are cut and joined again on Metal3 or below instead of being routed again whole. Metal change 2 was made so, with the stage below (``CHANGE_KEEP=1`` in the flow, ``make m2-layout``). It replaces steps 3 and 4 of the procedure and runs as five steps, each writing its files under the change's ``final`` folder.

1. The pins move in the changed revision's routed database as in step 3, after the same check of every net that the change reads, and the database is written as a DEF with every wire in place. Each pin of each touched net is listed as kept, lost or new, with its box.
2. The cut (``scripts/change_cut.py``) treats each touched net's wiring as a graph of points joined by its wires and vias, and removes leaves from each pin that left the net inward, until a kept pin or a junction is reached. The branch is traced through every layer, but only statements on Metal1 to Metal3, Via1 and Via2 are deleted: a branch that climbed to Metal4 stays in place as an open stub, and the Metal3 landing under its via is kept. A wire that runs on through a lost pin to a kept one is removed as well, and the kept pins that it served join their net again as new pins do. A touched net that lies wholly on Metal3 and below is removed whole and routed again, which leaves the router room at the spares, whose tie nets are such nets. The cut fails when any wire of a net still lies on a pin that has left it.
3. The connections are routed in a scratch session read from the cut DEF (``flow/metal_change_route.tcl``). Every other net is made special, with each of its shapes as a special wire, so the router takes it as fixed metal. Each group of new pins is joined to the kept pin of its net that lies nearest, or to one that the change names, as a net of its own, and the kept wiring on that pin's Metal1 and Via1 is left out of the held wiring so that the router can reach the pin. New nets and nets routed again whole are routed as they are. Global and detailed routing use Metal1 to Metal3 alone. The stage stops when the router leaves a violation that involves a connection, when a connection is left unrouted, or when any of its shapes lies above Metal3 or Via2, and says that the connection would need Metal4 or above or another spare. A marker between a connection and the net that it joins is no fault, because the two are one net once spliced.
4. The splice (``scripts/change_splice.py``) adds each connection's routing statements to its net in the cut DEF, once each, and fails on any statement above Metal3 or Via2.
5. The spliced DEF is read back into a database (``flow/metal_change_keep.tcl``), the router's rule check and the antenna check run on the whole layout, and the change's flip-flops are inserted into the chain list after the flip-flops that they follow. Where a connection meets its net's kept wiring at a pin, the two can leave a notch narrower than the spacing rule within the one net, and a patch of the net's own metal fills each such notch found by the check, which then runs again and must find nothing.

The stage keeps the changed revision's routing of every other net as it was, statement for statement, so its GDS differs from the revision's on Metal1 to Metal3, Via1 and Via2 alone. The change's own checks compare the two GDS files with only those five layers allowed to differ (``make gds-compare`` with ``GDS_ALLOWED``), and its sign-off configuration freezes Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, so that sign-off itself judges the upper masks unchanged.

Joining at the nearest kept pin, rather than at the nearest point of the kept wire, is simpler and lets the router use the pin access it already knows, but it makes a join longer where the kept wire passes nearer than any pin. Two joins of metal change 2 name another kept pin than the nearest, because the router found no clean access at the nearest one. A branch that both climbs above Metal3 and serves only lost pins leaves an unconnected piece of Metal4 or Metal5, which stays in the GDS and carries no signal.

Metal change 2
--------------

The second change of the final revision, made on top of metal change 1, adds ``CONTROL`` bit 2, ``CONTEXT_ONLY``, frame status bit 5 and ``ID`` 0x49464305 (Parity, Metal change 2). Its RTL is a third patch after the parity and metal change 1 patches, and its connections are listed in ``eco/metal_change_2.tcl``, which ``make m2-layout`` applies to metal change 1's routed database with the stage of Keeping the upper masks. The figures below are from a trial of the stage on the release 1.4 build and from the release 1.5 build, which gave the same layout (run records Metal change 2 stage and Release 1.5).

Gates
~~~~~

The gates were worked out by hand from metal change 1's routed netlist. The mode needs two registers: the ``CONTROL`` bit, which the ring writes and reads, and the packer's copy of it for the frame in hand, taken at the drop decision.

* The ``CONTROL`` bit is a core register beside the response register. Its spare flip-flop hangs on its cluster's clock gate, whose enable is the ``CONTROL`` write decode that the other two bits use, so the flip-flop needs no hold multiplexer. Its data is the ring's request data bit 2 and its reset the core reset.
* The frame's copy is in the packer's clock domain. Its cluster's gate takes the datapath clock enable, as the packer's own gate does, and a multiplexer selected by the decode of the decision state loads the ``CONTROL`` bit or holds the copy.
* The packer leaves ``CONTEXT`` for ``SPANS`` and asks for the first descriptor pair only when the span count is not zero. Both terms read one zero-detect of the span count, and a multiplexer whose select and 1 input are both on the frame's copy makes that net read 1 in the mode, so the frame ends after its context packet and no descriptor is read.
* Bit 5 of the status word is 0 in every frame without the mode. A multiplexer selected by the decode of the status beat of a context packet puts the frame's copy on the next-state of ``egress_write_data[37]``, which is that bit.
* The read value of bit 2 passes a multiplexer on the ``CONTROL`` decode, which puts the new bit in, and one on the inverted ``ID`` decode, which forces 1 for ``ID``. The read value of bit 1 passes a multiplexer on the inverted ``ID`` decode whose 0 input stays on its tie, which forces 0 for ``ID``. ``ID`` then reads 0x49464305 with metal change 1's multiplexer on bit 0.

Every chosen net keeps the fanout limit of 8: the inverted ``ID`` decode is used where the decode itself already drives 6 loads.

Spares
~~~~~~

=============== ========= ============================================= ================= =============
Spare           Cluster   Pins                                          From drivers (um) To loads (um)
=============== ========= ============================================= ================= =============
``slgcp_1_0``   spare_043 GATE on the ``CONTROL`` write decode          322.0             0.0
``sdfrbpq_1_0`` spare_043 ``CONTEXT_ONLY``, D on request data bit 2     317.8             820.4
``mux2_1_0``    spare_043 read value of bit 2, ``CONTROL`` decode       134.2             3.8
``mux2_1_1``    spare_043 read value of bit 2, ``ID`` forced to 1       266.5             71.8
``buf_2_0``     spare_043 scan enable of the cluster and one chain link 203.5             158.3
``mux2_1_0``    spare_051 read value of bit 1, ``ID`` forced to 0       301.7             89.6
``slgcp_1_0``   spare_113 GATE on the datapath clock enable             259.0             0.0
``sdfrbpq_1_0`` spare_113 the frame's copy                              137.5             235.6
``mux2_1_0``    spare_113 the frame's copy, loaded at the decision      820.4             17.3
``mux2_1_1``    spare_113 span count zero or the mode                   156.6             123.8
``mux2_1_0``    spare_089 status bit 5 at the status beat               235.6             25.9
``buf_2_0``     spare_078 scan enable of spare_113 and one chain link   112.0             79.8
``buf_2_0``     spare_110 scan enable of spare_110 and one chain link   31.1              21.5
``slgcp_1_0``   spare_110 test enable onto the scan enable              190.9             0.0
``sdfrbpq_1_0`` spare_110 ``OVERFLOW_SEEN`` onto chain 2                191.1             21.0
=============== ========= ============================================= ================= =============

The last two were used by metal change 1 and only their scan pins move. Distances are Manhattan between cell centres, as for metal change 1. The longest is the ``CONTROL`` bit's wire from the register block to the packer, 820 um, which the two registers' placement makes unavoidable: the bit is written and read beside the response register, and the copy is taken beside the packer's state register. Spare_113's own buffer could not be reached by the router under a neighbouring net's Metal2, so spare_078's serves.

Scan chains
~~~~~~~~~~~

The change's two flip-flops and metal change 1's ``OVERFLOW_SEEN`` flip-flop join three chains. Each cuts one chain link near its cluster and takes the link through its scan input and output, on a chain of its own, so the chains stay within one flip-flop of each other. Its clock gate's test enable and its scan enable go onto a new net driven by a spare buffer, which takes one load off a leaf of the scan-enable tree, because every leaf already drives the fanout limit of 8.

===== ================================================= ================= =====================
Chain Link cut                                          Flip-flop         Length before / after
===== ================================================= ================= =====================
1     ``u_spans.first_2`` to ``u_ring.request_data[2]`` ``CONTEXT_ONLY``  1,379 / 1,380
2     ``u_regs.response_data[6]`` to ``[4]``            ``OVERFLOW_SEEN`` 1,379 / 1,380
3     ``u_packer.packet_length[1]`` to ``[2]``          the frame's copy  1,379 / 1,380
===== ================================================= ================= =====================

Chains 0, 4 and 5 keep 1,379 flip-flops. Chain 1's link keeps its hold buffer in front of the new flip-flop. The scan shift simulation passes through all six chains with the new list, and fails on chains 1 to 3 with the final revision's list.

Wiring
~~~~~~

The stage moves 57 pins and touches 44 nets: 11 new nets, 22 nets that lie wholly on Metal3 and below and are routed again whole (12 of them tie nets whose spares moved), and 11 nets that are cut and joined again with 12 connections. The cut removed 553 routing statements, on Metal1 (48), Metal2 (167), Metal3 (87), Via1 (139) and Via2 (112). On two nets, ``_006348_`` and ``_030831_``, a removed branch had climbed above Metal3, and its Metal4 part stays as an open stub. The new wiring is 3,554 um on Metal3, 1,677 um on Metal2 and 6 um on Metal1, with 164 Via1 and 248 Via2 cuts. The router left no violation on the connections, and the check of the spliced layout found three notches within one net where a connection met its net's kept wiring at a pin, which three patches filled. The stage took 95 s.

Timing through the moved pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===================================================== ===========================================
Scene                  Worst setup slack (ns)                                Worst hold slack (ns)
====================== ===================================================== ===========================================
``func`` slow          2.147, read value of bit 2 into the response register 0.441, into the frame's copy from its chain
``func`` fast          5.932                                                 0.147, from the frame's copy along its chain
``shift`` slow         3.939, core reset of the frame's copy                 0.441
``shift`` fast         6.533                                                 0.147
====================== ===================================================== ===========================================

No hold repair was needed, and no spare buffer or delay cell is used for timing.

Masks
~~~~~

Five masks differ from metal change 1's: Metal1, Via1, Metal2, Via2 and Metal3. Metal1 and Via1 change with the pins that move and the wiring at them, and Metal2, Via2 and Metal3 carry the cuts and the new wires. Via3 and every layer above are the same shape for shape, which the GDS comparison and sign-off's frozen layers both show, because the stage deletes and adds routing only on those five layers and holds every other wire. Against the final revision, the masks of metal change 1 that were already new (Metal1 to Metal5, Via1 to Via4) stay as metal change 1 made them, so a chip that carries metal change 1 needs five new masks for metal change 2.

Spare-cell map
--------------

The map below shows the spare clusters of the base revision over its floorplan, from the release 1.2 build (``make readme-pictures``). Every cluster holds the logic kinds, and about one in three also a flip-flop and a clock gate. Every standard cell lies within 150 um of a spare of each logic kind and within 400 um of a spare flip-flop and clock gate. The flow lists the clusters, their boxes and their kinds in ``build/ifc/place/spare_clusters.txt``, and the own spare check (``make spares``) prints the largest distance for each kind.

.. image:: ../runs/ifc_spares.png
