Runs
====

Each row is one run of the layout flow on a synthesis of the RTL as it stood at the time. Timing is the
slow corner with 5 % derate and the constraints' uncertainty, on ideal clocks and placement parasitics.
Hold is the worst of the slow and fast corners before any hold repair. Overflow is the global placement's
final density overflow. Routing had not been run, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core, cells
     - Record
   * - First placement, 80 um bus corridor
     - placed, trial global route
     - -0.136
     - -0.136
     - -0.681
     - 0.0996
     - not routed
     - 2440.32 x 1285.20 um, 886,685 um2
     - :doc:`placement_first`
   * - Bus corridor of 130 um, input band of 200 um
     - placed
     - -0.617
     - -3.339
     - -0.666
     - 0.0995
     - not routed
     - 2435.52 x 1288.98 um, 888,118 um2
     - :doc:`placement_first`
   * - Setup repair at placement, scan enable fanout of 8
     - placed, trial global route
     - 0.342
     - 0.000
     - -0.663
     - 0.0997
     - not routed
     - 2441.76 x 1288.98 um, 892,010 um2
     - :doc:`placement_first`
   * - The same flow on later RTL, 8,228 flip-flops
     - placed
     - 0.529
     - 0.000
     - -0.669
     - 0.0999
     - not routed
     - 2437.92 x 1288.98 um, 889,664 um2
     - :doc:`placement_first`
