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

The figures below are the worst ratio of current to limit, from the checks that ``make release`` ran on the sign-off outputs of the release 1.7 build (run record Release 1.7). The speed grade's are in its own section. The chip's grid carries the block's current into the TopMetal1 pins, about 0.16 mA at most on one pin segment.

=================================== ======= ============== ============== ============== ==================
Layer or item                       Base    Final          Metal change 1 Metal change 2 Compact derivative
=================================== ======= ============== ============== ============== ==================
Metal1 (rails and cell supply pins) 0.186   0.200          0.190          0.216          0.204
Via1 to Via4 (stacks to TopMetal1)  0.041   0.039          0.038          0.044          0.047
TopVia1                             0.012   0.011          0.011          0.012          0.013
Metal4 (SRAM supply pins)           0.004   0.004          0.004          0.004          0.004
Metal5                              0.005   0.005          0.005          0.005          0.004
TopMetal1                           0.003   0.003          0.003          0.003          0.002
worst SRAM connection               0.004   0.004          0.004          0.004          0.004
signal nets, worst bound            0.559   0.645          0.492          0.586          0.529
signal nets over the bound          0       0              0              0              0
=================================== ======= ============== ============== ============== ==================

Fill and density
----------------

The block is delivered filled. Its GDS holds metal fill on Metal1 to Metal5 and TopMetal1 (datatype 22, the kit's filler layers) inside its outline and at least 3 um from its edges, and the free places in its rows hold the kit's filler cells (Specification, Metal fill). With its fill the block meets every density rule of the kit alone but TM2.c, the global TopMetal2 minimum of 25%, in each of the six configurations (run record Release 1.7). TopMetal2 belongs to the chip, and the block draws nothing on it.

The chip owes the block TopMetal2 alone: straps and the chip's TopMetal2 fill over the block, enough for the chip to meet TM2.c and the TopMetal2 window rules. The chip must add no fill inside the block's outline on Metal1 to TopMetal1, and no shape there on the base layers, because the block's fill was placed with keep-outs around its clock, port, bus, read and setup-critical nets and its timing views count that fill. The abstract obstructs Metal1 to TopMetal1 over the whole block, its fill included.

The block's global density of each layer, in percent of its boundary (2,434.56 x 1,286.46 um for the revisions, 2,311.20 x 1,244.88 um for the compact derivative, the kit's cells and pins included), from the release 1.7 build's GDS:

========= ============ ====== ====== ======== ======== =======
Layer     Minimum      Base   Final  Change 1 Change 2 Compact
========= ============ ====== ====== ======== ======== =======
Metal1    35 (M1.j)    40.92  40.81  40.67    40.68    40.30
Metal2    35 (M2.j)    36.51  36.07  36.42    35.89    35.17
Metal3    35 (M3.j)    37.98  37.63  37.59    37.52    37.29
Metal4    35 (M4.j)    46.54  46.50  47.21    46.20    45.59
Metal5    35 (M5.j)    50.86  50.15  50.59    49.84    50.30
TopMetal1 25 (TM1.c)   46.12  46.12  46.12    46.12    45.96
TopMetal2 25 (TM2.c)   0.00   0.00   0.00     0.00     0.00
========= ============ ====== ====== ======== ======== =======

The least coverage of an 800 x 800 um window over the block, in percent:

========= ============= ====== ====== ======== ======== =======
Layer     Minimum       Base   Final  Change 1 Change 2 Compact
========= ============= ====== ====== ======== ======== =======
Metal1    25 (M1Fil.h)  39.44  39.03  39.59    39.96    39.53
Metal2    25 (M2Fil.h)  31.88  31.97  32.02    30.90    29.96
Metal3    25 (M3Fil.h)  32.04  31.72  31.37    31.16    30.38
Metal4    25 (M4Fil.h)  40.88  42.65  42.69    40.90    38.76
Metal5    25 (M5Fil.h)  43.92  42.38  42.91    41.37    42.70
========= ============= ====== ====== ======== ======== =======

The highest figures are 50.86% globally (against the 60% maximums of M1.k to M5.k) and 60.17% in a window (against the 75% of M1Fil.k to M5Fil.k). The compact derivative's Metal2 has the least margin, 0.17 points. The figures were read by ``make density-figures`` from each GDS, which takes the windows as the density deck does; the release's density runs judge the same GDS files against the deck.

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

The insertion from each clock pin to the block's clock sinks is read from the views, in the ``min_clock_tree_path`` and ``max_clock_tree_path`` timing groups of the clock pin, as ``cell_rise`` at an input transition of 0.0966 ns (the fourth index of their tables). The shift views carry the same ``clk_core`` figures as the functional views of the same corner, and no ``clk_ring`` figures. The views were written by ``make release`` in the release 1.7 build (run record Release 1.7), from the filled layouts with the fill counted as ground wiring. Each configuration is laid out by the whole flow and has a tree of its own. The clock gates that synthesis adds before register banks put a gate and a buffer level into most branches.

============ ======= ================= ================= ================= ================= =================
Clock        Corner  Base revision     Final revision    Metal change 1    Metal change 2    Compact derivative
============ ======= ================= ================= ================= ================= =================
``clk_core`` slow    1.988 to 2.707 ns 1.964 to 2.689 ns 1.970 to 2.867 ns 1.863 to 2.639 ns 2.065 to 2.907 ns
``clk_core`` typical 1.243 to 1.732 ns 1.230 to 1.718 ns 1.251 to 1.846 ns 1.165 to 1.705 ns 1.293 to 1.887 ns
``clk_core`` fast    0.841 to 1.177 ns 0.834 to 1.188 ns 0.856 to 1.257 ns 0.789 to 1.166 ns 0.877 to 1.294 ns
``clk_ring`` slow    0.873 to 0.926 ns 0.880 to 0.915 ns 0.858 to 0.916 ns 0.855 to 0.919 ns 0.883 to 0.933 ns
``clk_ring`` typical 0.557 to 0.591 ns 0.561 to 0.583 ns 0.547 to 0.584 ns 0.549 to 0.586 ns 0.560 to 0.595 ns
``clk_ring`` fast    0.376 to 0.397 ns 0.376 to 0.393 ns 0.367 to 0.393 ns 0.372 to 0.395 ns 0.374 to 0.400 ns
============ ======= ================= ================= ================= ================= =================

Speed grade
-----------

The speed grade ``ifc_fast`` (Specification, Speed grade) takes the same place, outline, pins and supply as the revisions, and its core clock runs at 138.24 MHz (7.233 ns). The ring clock stays at 25 MHz. Its port budgets are the chip's at 122.88 MHz scaled by 7.233 / 8.138: ``ddc_*`` 2.667 ns, ``egress_*`` 3.2 ns, ``agg_*`` 3.645 ns and ``ring_*`` 18 ns, counted from the mean clock arrival at the block's registers as in the revisions. The grade's constraints are ``constraints/fast/func.sdc`` and ``constraints/fast/shift.sdc``, and its views are written to ``build/fast/layout/ifc/views`` in the same set as the revisions' (Timing models), one corner a session, with ``ifc_func.sdc`` and ``ifc_shift.sdc`` at the grade's budgets. The chip must time the grade with these views and not with a revision's.

Every macro is clocked ahead of the registers that take its read data, by about 0.7 to 1.2 ns at the slow corner against 0.4 ns in the revisions, so the block's own tree spreads wider. The insertion below is read from the grade's views as for the revisions (Clock insertion), and its least figure is a macro's clock pin:

============ ======= ==================
Clock        Corner  Speed grade
============ ======= ==================
``clk_core`` slow    1.146 to 3.009 ns
``clk_core`` typical 0.728 to 1.914 ns
``clk_core`` fast    0.498 to 1.282 ns
``clk_ring`` slow    0.933 to 0.960 ns
``clk_ring`` typical 0.594 to 0.610 ns
``clk_ring`` fast    0.398 to 0.409 ns
============ ======= ==================

At the clock tree stage the macros stand ahead of the mean arrival at their capture registers by 0.65 ns (H) to 1.24 ns (T), with D0 to D2 at 1.16 to 1.22 ns, at the slow corner (the flow's clock tree log; Specification, Speed grade, Macro clocking). Sign-off's port skew with the macros is 356 ps, within the 0.5 ns that it allows. The current density check takes its clock from the grade's constraints, so the signal nets' bounds are those of 138.24 MHz: the worst ratios are 0.264 on Metal1, 0.044 on the vias to TopMetal1, 0.004 at an SRAM supply pin and 0.695 on a signal net.

The figures of this section come from the grade's layout in the release 1.7 build (run record Release 1.7).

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

The figures are read from the scan chain files of both layouts in the release 1.7 build (run record Release 1.7), whose scan shift simulation passed through every chain of both revisions. Every chain ends on a flip-flop of ``clk_core``.

======= ============== ============= =========== ======================================
Phase   ``clk_core``   ``test_mode`` ``scan_en`` ``clk_ring`` and reset pins
======= ============== ============= =========== ======================================
shift   50 ns (20 MHz) 1             1           ``clk_ring`` low, both resets inactive
capture 50 ns (20 MHz) 1             0           ``clk_ring`` low, both resets inactive
======= ============== ============= =========== ======================================

With ``test_mode`` at 1 the clock mux passes ``clk_core`` to the ring domain and both reset synchronizers are bypassed, so the whole block is on one clock and no chain needs a lockup latch. Every clock gate of the design, the six of the units and the 1,017 (base) or 1,028 (final) that synthesis adds before register banks, takes ``scan_en`` on its test enable, so every gated register is clocked while the chains shift. The spare flip-flops (Specification, Spare cells) are on no chain, and their clock gates keep their test enables tied low, because those flip-flops hold 0 and serve only a later change. Metal change 1 uses one of them for ``OVERFLOW_SEEN``, which is not scannable there, and its gate's enable follows the datapath clock enable (Metal-only changes, Metal change 1). Metal change 2 puts its two flip-flops and ``OVERFLOW_SEEN`` on chains 1, 2 and 3, with their clock gates' test enables on ``scan_en``, so those chains have 1,380 flip-flops after metal change 2 and the other three 1,379 (Metal-only changes, Metal change 2). The tester's patterns for metal change 2 must take the longer chains, whose order the stage writes to ``build/m2/layout/ifc/final/scan_chains.txt``. In capture the gates follow their functional enables. Capture is timed at the shift clock only and is not at speed. The budgets of the scan pins are given in the Specification under Scan port budgets, and the chip times the scan pins with the shift views and ``ifc_shift.sdc``.
