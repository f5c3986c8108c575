Integration notes
=================

The block is delivered as a hard macro with the views below. ``make views`` writes them to ``build/ifc/views/`` from the routed layout, ``make final-layout`` writes the final revision's to ``build/final/layout/ifc/views/``, ``make m1-layout`` writes those of the final revision after metal change 1 to ``build/m1/layout/ifc/views/``, and ``make m2-layout`` those after metal change 2 to ``build/m2/layout/ifc/views/``. The metal changes keep every pin and the outline, so their abstracts have the final revision's pins and size. Everything at the ports is specified in the Interface document. ``make compact-layout`` writes those of the compact derivative to ``build/compact/layout/ifc/views/``. The derivative is 2,310.72 x 1,243.62 um instead of 2,434.08 x 1,285.20 um. Its pins are on the same edges and in the same order along each edge as the revisions', the bus bits at the same heights on both edges, and their positions follow the new edges, so the chip's floorplan must take the derivative's own abstract. Its supply straps are the revisions' grid on the new width, 46 of each rail.

========================================================== ==========================================================================
File                                                       Contents
========================================================== ==========================================================================
``ifc.gds``                                                layout, with the kit's cells and the SRAMs merged in
``ifc.lef``                                                abstract
``ifc.v``                                                  routed netlist
``ifc_slow.lib``, ``ifc_typical.lib``, ``ifc_fast.lib``    timing models of the functional mode (``func``)
``ifc_shift_slow.lib``, ``ifc_shift_fast.lib``             timing models of scan shift (``shift``)
``ifc_slow.spef``, ``ifc_typical.spef``, ``ifc_fast.spef`` extracted parasitics of each corner
``ifc_func.sdc``, ``ifc_shift.sdc``                        constraints of each mode as read on the layout, without the outside driver
========================================================== ==========================================================================

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide at a pitch of 50.4 um over the whole core, alternating VDD and VSS. The block draws nothing on TopMetal2, which belongs to the chip. The chip must run horizontal TopMetal2 straps over the block at a pitch of 100 um or less and join them to every TopMetal1 strap that they cross. TopMetal2 lines wider than 5 um that run side by side for more than 50 um must keep 5 um apart (the kit's rule TM2.bR), power straps included.

The specification allows a static drop of 3% per rail for the whole path from the chip's supply to the cells. The block's share is measured from its TopMetal1 pins, and the chip's grid must stay within the remainder.

Current density
~~~~~~~~~~~~~~~

``make current`` holds the block's own wires to the kit's average current limits, which the technology LEF gives per um of width on each metal and per cut on each via layer. The SG13G2 Process Specification (Maximum Current Densities) states them for 11 years of operation at 105 C. The supply currents are those of the sign-off IR check, which runs the func mode at the typical corner with the activity of the bench's workload run. Each segment is compared with its layer's limit times the width of the shape that carries it, and each via with its cut layer's limit times its cuts. The SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and the Via4 cuts onto them are reported on their own. A signal net is bounded by its whole switched charge at the fastest clock (122.88 MHz) and the highest supply (1.32 V), twice over for a clock net, with the capacitance of its load pins and of its wires, the larger of sign-off's slow-corner parasitics, which leave fill out, and the flow's slow-corner extraction with every fill shape as a wire of the ground net, through its narrowest wire or via. A net over that bound is traced along its wires from the driver, each segment carrying the capacitance beyond it. The check fails on any ratio above 1 and on any input that it cannot read or place.

The figures below are the worst ratio of current to limit, from the sign-off outputs of the release 1.6 build, which are those of release 1.5, since the fill changes neither the grid nor sign-off's extraction. The row with the filled extraction is from the check of commit ``e7105e2``, run on the same outputs and the release 1.6 build's final stages after the release (run record Fill, After release 1.6); the release's own check used sign-off's capacitance alone. The chip's grid carries the block's current into the TopMetal1 pins, about 0.16 mA at most on one pin segment.

=================================== ======= ============== ============== ============== ==================
Layer or item                       Base    Final          Metal change 1 Metal change 2 Compact derivative
=================================== ======= ============== ============== ============== ==================
Metal1 (rails and cell supply pins) 0.204   0.198          0.198          0.198          0.207
Via1 to Via4 (stacks to TopMetal1)  0.038   0.038          0.038          0.038          0.041
TopVia1                             0.011   0.011          0.011          0.011          0.012
Metal4 (SRAM supply pins)           0.004   0.004          0.004          0.004          0.004
Metal5                              0.005   0.005          0.005          0.005          0.004
TopMetal1                           0.003   0.003          0.003          0.003          0.002
worst SRAM supply connection        0.004   0.004          0.004          0.004          0.004
signal nets, worst bound            0.529   0.424          0.424          0.424          0.436
the same with the filled extraction 0.568   0.488          0.488          0.487          0.469
signal nets over the bound          0       0              0              0              0
=================================== ======= ============== ============== ============== ==================

Fill and density
----------------

The block is delivered filled. Its GDS holds metal fill on Metal1 to Metal5 and TopMetal1 (datatype 22, the kit's filler layers) inside its outline and at least 3 um from its edges, and the free places in its rows hold the kit's filler cells (Specification, Metal fill). With its fill the block meets every density rule of the kit alone but TM2.c, the global TopMetal2 minimum of 25%, in each of the five configurations (run record Release 1.6). TopMetal2 belongs to the chip, and the block draws nothing on it.

The chip owes the block TopMetal2 alone: straps and the chip's TopMetal2 fill over the block, enough for the chip to meet TM2.c and the TopMetal2 window rules. The chip must add no fill inside the block's outline on Metal1 to TopMetal1, and no shape there on the base layers, because the block's fill was placed with keep-outs around its clock, port, bus, read and setup-critical nets and its timing views count that fill. The abstract obstructs Metal1 to TopMetal1 over the whole block, its fill included.

The block's global density of each layer, in percent of its boundary (2,434.56 x 1,286.46 um for the revisions, 2,311.20 x 1,244.88 um for the compact derivative, the kit's cells and pins included), from the release 1.6 build's GDS:

========= ============ ====== ====== ======== ======== =======
Layer     Minimum      Base   Final  Change 1 Change 2 Compact
========= ============ ====== ====== ======== ======== =======
Metal1    35 (M1.j)    40.89  40.81  40.81    40.81    40.29
Metal2    35 (M2.j)    36.62  36.39  36.39    36.39    35.07
Metal3    35 (M3.j)    37.88  37.91  37.91    37.95    37.29
Metal4    35 (M4.j)    47.04  46.80  46.78    46.78    45.40
Metal5    35 (M5.j)    51.34  50.76  50.76    50.76    50.07
TopMetal1 25 (TM1.c)   46.12  46.12  46.12    46.12    45.96
TopMetal2 25 (TM2.c)   0.00   0.00   0.00     0.00     0.00
========= ============ ====== ====== ======== ======== =======

The least coverage of an 800 x 800 um window over the block, in percent:

========= ============= ====== ====== ======== ======== =======
Layer     Minimum       Base   Final  Change 1 Change 2 Compact
========= ============= ====== ====== ======== ======== =======
Metal1    25 (M1Fil.h)  39.22  39.52  39.52    39.52    39.49
Metal2    25 (M2Fil.h)  31.95  31.79  31.78    31.74    30.47
Metal3    25 (M3Fil.h)  32.33  31.59  31.58    31.59    30.84
Metal4    25 (M4Fil.h)  41.97  42.46  42.40    42.40    41.35
Metal5    25 (M5Fil.h)  46.15  42.63  42.61    42.61    42.52
========= ============= ====== ====== ======== ======== =======

The highest figures are 51.34% globally (against the 60% maximums of M1.k to M5.k) and 60.01% in a window (against the 75% of M1Fil.k to M5Fil.k). The compact derivative's Metal2 has the least margin, 0.07 points. The global figures are the density deck's, from the release's density runs. The window coverage was read by ``make density-figures`` from each GDS, whose global figures agree with the deck's to within 0.03 points.

The global densities are the block's alone over its own boundary. The chip's rules take them over the whole chip and every 800 x 800 um window of it, so the chip's fill outside the block must meet them there.

Clocks and resets
-----------------

``clk_core`` and ``clk_ring`` are driven from the chip's clock trees with no phase relation between them. Each reset is asynchronous and active low, and must be held for at least four cycles of its own clock. The block's internal reset ends two clock cycles after a reset pin rises.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers. The Liberty views carry the block's clock insertion, so the chip's tree balances the block's registers with its own. The aggregation bus enters on the east edge and leaves on the west on Metal5 pins at the same heights, so that the neighbouring channels abut without crossing wires.

Timing models
-------------

Each Liberty view models the whole block as one cell, ``ifc``, with setup and hold arcs at the inputs, clock-to-output arcs at the outputs, and the clock insertion, minimum period and minimum pulse width at the clock pins. A view is written from the filled layout with the same cell Liberty as sign-off's timing and with the flow's extraction, which counts each fill shape as a wire of the ground net because the extraction leaves fill out (Specification, Metal fill), one corner in a session of its own, because with several corners loaded every view would take the slow corner's clock-to-output. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs characterized at -55 C). Scan shift has views at the slow and fast corners.

The constraints are read without their ``set_driving_cell`` lines, because the model would otherwise count the outside driver into every arc. The arcs are tables in input transition and output load, so the chip's own drivers and loads select the entry.

A view holds the case analysis of its mode. The functional views hold ``test_mode`` and ``scan_en`` at 0, and the shift views hold ``test_mode`` at 1 and ``clk_ring`` at 0, so these pins have no arcs in them. The chip must hold the same values in each mode and load a mode's views only in its own timing scenes of that mode, because the arcs of the two modes differ. In the shift views every arc is related to ``clk_core``, the ring pins included, and ``scan_en`` has setup and hold arcs.

The sign-off command judges no Liberty view of this block. It times the block flat from its layout, and the project has no level above the block that would read the views, so the views carry no verdict of their own.

Constraints left out of the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer leaves out every path exception that names ``-through`` or ``-to``. The constraints of this block have no ``-through`` exception. The table lists the exceptions that are left out and the other constraints that the models carry only in part, with their effect at the ports.

============================================== ======== ==================================================================
Constraint                                     Modes    In the models and at the ports
============================================== ======== ==================================================================
``set_max_delay`` and ``set_false_path -hold`` ``func`` Left out, because they name ``-to``. No port arc crosses between
between ``clk_core`` and ``clk_ring``                   the two clocks, since every input is checked against one clock and
                                                        every output launches from one, so the ports see no change. The
                                                        bound on the crossings holds inside the block and is checked on
                                                        the layout by sign-off.
``set_max_delay`` from ``rst_core_n`` and      both     Not carried. Each reset pin has a setup arc to its clock, as an
``rst_ring_n``                                          input would, so the chip times it against a full period of that
                                                        clock (50 ns in ``shift``) and not against 8.138 ns. The chip must
                                                        bound its own reset nets up to these pins.
``set_false_path -hold`` from the reset pins   both     Carried. The reset pins have no hold arc.
``set_clock_uncertainty``                      both     Carried in the minimum period only. The port arcs hold no
                                                        uncertainty, so the chip's own applies at the ports.
``set_timing_derate``                          both     The 5% derates are in the setup and hold arcs, the minimum period
                                                        and the pulse widths. The clock-to-output arcs and the clock
                                                        insertion are written without them, and the chip's derate on cell
                                                        delays applies to the clock-to-output arcs as to its own cells.
``set_input_delay``, ``set_output_delay``,     both     Not carried. The port budgets are in ``ifc_func.sdc`` and
``set_load``                                            ``ifc_shift.sdc``.
============================================== ======== ==================================================================

Clock insertion
~~~~~~~~~~~~~~~

The insertion from each clock pin to the block's clock sinks is read from the views, in the ``min_clock_tree_path`` and ``max_clock_tree_path`` timing groups of the clock pin, as ``cell_rise`` at an input transition of 0.0966 ns (the fourth index of their tables). The shift views carry the same ``clk_core`` figures as the functional views of the same corner, and no ``clk_ring`` figures. The views were written by ``make release`` in the release 1.6 build (run record Release 1.6), from the filled layouts with the fill counted as ground wiring. The fill raised the insertion by up to 0.13 ns at the slow corner against release 1.5's views of the same trees (base revision 1.816 to 2.470 ns, final revision 1.936 to 2.632 ns, compact derivative 2.065 to 2.716 ns). The views of metal changes 1 and 2 give the final revision's figures to the ps, since neither change touches the clock tree. The clock gates that synthesis adds before register banks put a gate and a buffer level into most branches.

============ ======= ================= ================= =================
Clock        Corner  Base revision     Final revision    Compact derivative
============ ======= ================= ================= =================
``clk_core`` slow    1.852 to 2.568 ns 1.999 to 2.758 ns 2.103 to 2.848 ns
``clk_core`` typical 1.159 to 1.656 ns 1.257 to 1.797 ns 1.314 to 1.818 ns
``clk_core`` fast    0.785 to 1.137 ns 0.858 to 1.245 ns 0.890 to 1.238 ns
``clk_ring`` slow    0.823 to 0.849 ns 0.926 to 1.003 ns 1.005 to 1.086 ns
``clk_ring`` typical 0.528 to 0.548 ns 0.594 to 0.649 ns 0.642 to 0.702 ns
``clk_ring`` fast    0.359 to 0.374 ns 0.403 to 0.442 ns 0.422 to 0.484 ns
============ ======= ================= ================= =================

Speed grade
-----------

The speed grade ``ifc_fast`` (Specification, Speed grade) takes the same place, outline, pins and supply as the revisions, and its core clock runs at 138.24 MHz (7.233 ns). The ring clock stays at 25 MHz. Its port budgets are the chip's at 122.88 MHz scaled by 7.233 / 8.138: ``ddc_*`` 2.667 ns, ``egress_*`` 3.2 ns, ``agg_*`` 3.645 ns and ``ring_*`` 18 ns, counted from the mean clock arrival at the block's registers as in the revisions. The grade's constraints are ``constraints/fast/func.sdc`` and ``constraints/fast/shift.sdc``, and its views are written to ``build/fast/layout/ifc/views`` in the same set as the revisions' (Timing models), one corner a session, with ``ifc_func.sdc`` and ``ifc_shift.sdc`` at the grade's budgets. The chip must time the grade with these views and not with a revision's.

Every macro is clocked ahead of the registers that take its read data, by about 0.8 to 1.5 ns at the slow corner against 0.4 ns in the revisions, so the block's own tree spreads wider. The insertion below is read from the grade's views as for the revisions (Clock insertion), and its least figure is a macro's clock pin:

============ ======= ==================
Clock        Corner  Speed grade
============ ======= ==================
``clk_core`` slow    1.397 to 3.238 ns
``clk_core`` typical 0.884 to 2.078 ns
``clk_core`` fast    0.605 to 1.417 ns
``clk_ring`` slow    0.903 to 0.968 ns
``clk_ring`` typical 0.573 to 0.616 ns
``clk_ring`` fast    0.382 to 0.411 ns
============ ======= ==================

The macros stand ahead of the mean late arrival at their capture registers by 0.78 ns (H) to 1.46 ns (D0 to D2) at the slow corner and 0.29 to 0.63 ns at the fast corner (Specification, Speed grade, Macro clocking). The ungated port registers of the bus stages and the reset synchronizer stand 0.25 to 0.28 ns early of the block's mean at the slow corner, within the 0.5 ns that sign-off allows with macros. The current density check takes its clock from the grade's constraints, so the signal nets' bounds are those of 138.24 MHz.

The figures of this section come from the grade's layout of trial 2 (run record Speed grade).

Operation
---------

After power-up the host must write every threshold before it sets ``CONTROL.ENABLE``, because the threshold memory holds no defined data. A sink on the egress stream must discard a packet whose header size disagrees with the bytes kept up to ``egress_tlast``, and ignore a packet with no byte kept. The block sends such an empty beat after every core reset to end a packet that the reset cut.

Test
----

The block has full scan in six chains of equal length, stitched by placement after a first global placement. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and the scan pins, ``scan_en`` and ``test_mode`` are on the south edge. The flow writes the order of every chain to ``build/ifc/place/scan_chains.txt``, one flip-flop a line with its chain, its position from ``scan_in`` and its instance name.

======================== ============= ==============
Figure                   Base revision Final revision
======================== ============= ==============
chains                   6             6
flip-flops in each chain 1,373         1,379
flip-flops in all chains 8,238         8,274
======================== ============= ==============

The figures are read from the scan chain files of both layouts in the release 1.2 build (run record Release 1.2), whose scan shift simulation passed through every chain of both revisions. Every chain ends on a flip-flop of ``clk_core``.

======= ============== ============= =========== ======================================
Phase   ``clk_core``   ``test_mode`` ``scan_en`` ``clk_ring`` and reset pins
======= ============== ============= =========== ======================================
shift   50 ns (20 MHz) 1             1           ``clk_ring`` low, both resets inactive
capture 50 ns (20 MHz) 1             0           ``clk_ring`` low, both resets inactive
======= ============== ============= =========== ======================================

With ``test_mode`` at 1 the clock mux passes ``clk_core`` to the ring domain and both reset synchronizers are bypassed, so the whole block is on one clock and no chain needs a lockup latch. Every clock gate of the design, the six of the units and the 1,017 (base) or 1,028 (final) that synthesis adds before register banks, takes ``scan_en`` on its test enable, so every gated register is clocked while the chains shift. The spare flip-flops (Specification, Spare cells) are on no chain, and their clock gates keep their test enables tied low, because those flip-flops hold 0 and serve only a later change. Metal change 1 uses one of them for ``OVERFLOW_SEEN``, which is not scannable there, and its gate's enable follows the datapath clock enable (Metal-only changes, Metal change 1). Metal change 2 puts its two flip-flops and ``OVERFLOW_SEEN`` on chains 1, 2 and 3, with their clock gates' test enables on ``scan_en``, so those chains have 1,380 flip-flops after metal change 2 and the other three 1,379 (Metal-only changes, Metal change 2). The tester's patterns for metal change 2 must take the longer chains, whose order the stage writes to ``build/m2/layout/ifc/final/scan_chains.txt``. In capture the gates follow their functional enables. Capture is timed at the shift clock only and is not at speed. The budgets of the scan pins are given in the Specification under Scan port budgets, and the chip times the scan pins with the shift views and ``ifc_shift.sdc``.
