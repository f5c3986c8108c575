First placements
================

These runs took the whole RTL through synthesis, floorplan, macros, pins, grid, scan and placement. The
units were still being written, so each run synthesized the RTL of its day and the cell count moved from
47,586 to 47,892 between them. Earlier bring-up runs used placeholder units with the real ports for the
units not yet written. They found the grid and scan faults described below, and their timing is not kept.
The tools' own messages behind these paragraphs are in ``tools/layout_placement_first.log``.

Grid
----

The first grid had horizontal Metal5 straps over the whole core. pdngen stopped because it could not
repair the channels that it found, one at every Metal5 strap in the centre strip and the channels, such as
(687.84, 710.42) to (1633.92, 725.98) um on Metal1 for VSS. The rails reach TopMetal1 through stacked vias, and a Metal5 strap of the other supply beside a rail cut
those stacks. The same happened under a Metal5 blockage that was meant to keep the bus corridor free.
Metal5 straps now lie only in the macro grids, where they cross the SRAM supply pins. The macros under the
corridor get two sets of straps, below and above it, so the corridor needs no blockage. Both supplies then
passed check_power_grid.

Scan enable
-----------

The stitched scan enable was first left to the repairs. Under the functional constraints ``scan_en`` is
held at 0, and the repairs strung its buffers into chains up to 26 deep. The flow now builds its own tree
by chain order and keeps it from the repairs. With 16 loads a buffer the repairs then left the library's
fanout limit broken at 547 drivers, so the tree now has 8 loads a buffer and 4 levels, and the clock gates'
test enables hang on it as well.

Chains behind buffer trees
--------------------------

The floorplan check first lost chain 2 after 370 flip-flops. Between ``u_spans.frame_set`` and the next
scan input the net passed nine repeaters of a synthesized buffer tree, one more than the trace followed.
The trace now follows up to 40 buffers and inverters and checks that the inversions are even.

Bus corridor
------------

With ``agg_in`` and ``agg_out`` on adjacent Metal5 tracks, inside an 80 um corridor, a trial global route
on the first placement found 2 % of the die asking for more than detailed routing can fill, up to 201 %
at (1756.8, 86.4) um, with 23 gcell edges short of free tracks. Over the east column's lowest macro Metal5 is the only signal layer, and 144 bits on adjacent tracks fill
it. Under D0 the same bits share the input band with the framer and the first FFT stage. A 200 um input
band alone moved the peak to 202 % at the east edge (2347.2, 72.0). Pins at twice the track pitch, in a
corridor of 130 um, removed the warning on the same netlist. The bus stages now stand in arrays of 36
rows and 4 columns, so that each row holds the bits whose pins lie at its height.

Setup at placement
------------------

The run after the corridor change missed setup by 0.617 ns in the FFT. The worst path ran from
``u_fft.u_stage3.out_data[30]`` to ``u_fft.u_stage4.out_data[9]`` and lost 1.05 ns and 1.38 ns on two
unbuffered nets of about 0.2 pF. A wire length limit of 400 um made it worse (-1.642 ns), since it cut the
nets with chains of small buffers. Setup repair after the design repair, with pin swapping off, gave
+0.342 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS slow (ns)
     - Hold slow / fast (ns)
     - Global route
     - Static drop
   * - 80 um corridor, design repair only
     - -0.136
     - -0.681 / -0.277
     - 23 gcell edges short of free tracks, peak 201 %
     - 0.87 %
   * - 130 um corridor, design repair only
     - -0.617
     - -0.666 / --
     - not run
     - 0.66 %
   * - 130 um corridor, setup repair
     - 0.342
     - -0.663 / -0.270
     - 1,095 gcell edges over the adjusted capacity, none short of free tracks
     - 0.42 %

The last run's floorplan check passed every item: utilization 47.20 % of the free core, region densities
from 52.3 % to 58.2 %, and six chains of 1,369 or 1,370 flip-flops.

Open and unchecked
------------------

Hold misses of up to 0.68 ns are on SRAM data and address inputs, which the clock tree stage repairs. The
remaining global-route hot spots lie at the mouths of the east channel under D2 (near 1,700 um, 450 um)
and of the north-west channel, where soft blockages may be needed once routing runs. The static drop is
an estimate with default activity, fed at every TopMetal1 supply pin, while sign-off feeds the grid at the
chip's TopMetal2 crossings. Routing, the clock tree, antennas, DRC, the scan shift simulation and the early
sign-off run on the placed DEF were not run here.
