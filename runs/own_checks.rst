Own sign-off checks on the placed layout
========================================

The project's own checks (``make signoff-own``) were run on the placed design, because the routed layout
did not exist yet. The netlist and DEF were ``build/ifc/place/ifc_placed.v`` and ``ifc_placed.def``, given
as ``SIGNOFF_NETLIST`` and ``SIGNOFF_DEF``, with 8,226 scan flip-flops in six chains of 1,371. The placed
design has no GDS, so the TopMetal2 check read a stand-in GDS that KLayout wrote from the placed DEF with
the kit's layer map. That stand-in holds the routing and pin shapes of the DEF but not the cells' own
layout, so the check of the real GDS is still to be run on the final layout. The kit's standard-cell GDS
and the GDS of its SRAM macros hold nothing on layers 133 (TopVia2) and 134 (TopMetal2), so a shape found
there in the final GDS will come from the block's own routing, grid or fill.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Figures
     - Result
   * - Scan shift, alternating bits and a walking one through every chain
     - ``scan-sim``
     - 6 chains of 1,371, 5,485 shift cycles at 50 ns, 7 s
     - pass
   * - No unknown control output from both resets at their minimum lengths
     - ``four-state``
     - 1,999 core and 406 ring cycles, 0 unknown
     - pass
   * - Two register stages on every bus bit
     - ``layout-targets``
     - 144 bits, 288 flip-flops, 145 buffers on the paths
     - pass
   * - Pin sides
     - ``layout-targets``
     - 433 signal pins
     - pass
   * - Pin positions against the placed DEF
     - ``layout-targets``
     - 1,024 pin shapes, supply pins included
     - pass
   * - Nothing on TopMetal2
     - ``layout-targets``
     - 0 shapes in the DEF, 0 on layer 134 in the stand-in GDS
     - pass

The scan shift and the layout targets were also run on a netlist written from a clock-tree DEF of the same
flow on the previous synthesis (8,228 flip-flops, chains of 1,372 and 1,371). Both passed. The bus paths
there held 292 buffers, and the zero-delay shift through the clock tree's buffers and the clock gates
showed no race.

Bad inputs
----------

Every check failed on its bad input (``make signoff-own-bad``), with these lines:

.. code-block:: text

   scan: chain 3 length 1371 alternating FAIL (2) walking one FAIL (2)
   scan: chain 1 length 1371 alternating FAIL (1022) walking one FAIL (672)
   four-state: ddc_ready is x at 32.552 ns (rst_core_n 1, rst_ring_n 0)
   check:   agg_in[7] reaches agg_out[7] through 1 register stages instead of 2
   check:   egress_tvalid on south, not north
   check:   only in the layout: egress_tvalid Metal4 1553.180 0.000 1553.380 1.000
   check: FAIL top metal in build/own-checks/layout_bad/top_metal.def, 1 on TopMetal2
   check: FAIL top metal in build/own-checks/layout_bad/top_metal.gds, 1 on 134/0

.. list-table::
   :header-rows: 1

   * - Bad input
     - Made by
     - Check that failed
   * - Chain 3 positions 500 and 501 swapped in the chain file
     - ``tests/cases/scan_bad.tcl``
     - scan shift
   * - Chain 1 cut at position 700 (scan input tied low)
     - ``tests/cases/scan_bad.tcl``
     - scan shift
   * - The framer's ``ready`` register without its reset
     - ``tests/cases/four_state_no_reset.patch``
     - four-state, ``ddc_ready`` unknown for 7 core cycles
   * - Bus bit 7 through one register stage
     - ``tests/cases/layout_bad.tcl``
     - bus stages
   * - ``egress_tvalid`` moved to the south edge
     - ``tests/cases/layout_bad.tcl``
     - pin sides and pin positions
   * - A 10 um VSS stripe on TopMetal2 in the DEF, a 10 um square on 134/0 in the GDS
     - ``tests/cases/layout_bad.tcl``, ``tests/cases/top_metal_bad.py``
     - TopMetal2, in both files

Notes
-----

In the four-state run only ``ifc_sync`` starts two-state. The ring's request toggle stays unknown inside
the ring node and did not reach any control output. The RTL also passed with every module in four states,
because an ``if`` on an unknown condition takes its else branch in simulation. The check therefore finds a
control register that is unknown itself, as in the bad input, but not an unknown that only steers a
decision.

The pin positions were compared with the placed DEF, which is the default reference and equals the
layout checked here, so this pass shows only that the record is read and written. On the final layout the
comparison holds the routed pins to the floorplan's, and for the final revision ``PIN_REFERENCE_DEF``
names the base revision's routed DEF.

The DEF cannot be read with the flow platform's technology LEF, which lacks the ``viaTop1Array`` rule
that the grid's vias name (ODB-0421). The checks therefore read the kit's technology LEF, as the flow does.
