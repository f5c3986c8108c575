Runs
====

Each row is one run of the layout flow on a synthesis of the RTL as it stood at the time. Timing is the
slow corner with 5 % derate and the constraints' uncertainty. For a placed run it is on ideal clocks and
placement parasitics, hold is the worst of the slow and fast corners before any hold repair, and overflow is
the global placement's final density overflow. From the clock tree on, timing is on propagated clocks in the
functional mode, and hold is the worst of both modes at both corners after repair. A routed run's timing is
on extracted parasitics, overflow counts the gcell edges that global routing left with more wires than free
tracks (with the edges above the reserved capacity in brackets), and DRC is the detailed router's violation
count. Cells are the synthesized area with scan, and for a finished layout the placed standard cells
without fill.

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
     - First placements
   * - Bus corridor of 130 um, input band of 200 um
     - placed
     - -0.617
     - -3.339
     - -0.666
     - 0.0995
     - not routed
     - 2435.52 x 1288.98 um, 888,118 um2
     - First placements
   * - Setup repair at placement, scan enable fanout of 8
     - placed, trial global route
     - 0.342
     - 0.000
     - -0.663
     - 0.0997
     - not routed
     - 2441.76 x 1288.98 um, 892,010 um2
     - First placements
   * - The same flow on later RTL, 8,228 flip-flops
     - placed
     - 0.529
     - 0.000
     - -0.669
     - 0.0999
     - not routed
     - 2437.92 x 1288.98 um, 889,664 um2
     - First placements
   * - Clock tree with the macro clock pins among its sinks
     - clock tree, no repair
     - 0.44
     - 0.000
     - -0.05 (slow corner only)
     - not routed
     - not routed
     - 2437.92 x 1288.98 um, 889,664 um2
     - First clock trees
   * - Macro branches from the clock gates, repair at both corners
     - clock tree
     - 0.386
     - 0.000
     - 0.100
     - not routed
     - not routed
     - 2437.92 x 1288.98 um, 889,664 um2
     - First clock trees
   * - Four buffers behind each gate of macros
     - detailed route
     - 0.723 at global route
     - 0.000
     - 0.054
     - 0 (1,145)
     - 0
     - 2437.92 x 1288.98 um, 889,664 um2
     - First clock trees
   * - Later RTL to the final layout, Metal1 reserve, routes off the tracks
     - final
     - 0.084
     - 0.000
     - -0.055
     - 0 (2,426)
     - 0
     - 2432.64 x 1285.20 um, 882,156 um2
     - First routed layouts
   * - Repair on extracted wires, routes on the tracks
     - final
     - 0.115
     - 0.000
     - 0.135
     - 0 (1,213)
     - 0
     - 2432.64 x 1285.20 um, 882,156 um2
     - First routed layouts
   * - A kept buffer at every port
     - global route, stopped
     - 0.378 at the clock tree
     - 0.000
     - 0.088
     - 6 (gcell edges short of tracks)
     - not routed
     - 2434.08 x 1285.20 um, 883,025 um2
     - First routed layouts
   * - Buffers at ports that meet logic, global route again after repair
     - final, GDS and views
     - 0.117 (sign-off 0.490)
     - 0.000
     - 0.134 (sign-off 0.113)
     - 0 (874)
     - 0
     - 2434.08 x 1285.20 um, 997,976 um2
     - First routed layouts
   * - First whole sign-off of that layout
     - sign-off: crossings unlisted, one M1.e marker at F0
     - 0.490
     - 0.000
     - 0.128
     - 0
     - 1
     - 2434.08 x 1285.20 um, 997,976 um2
     - First sign-off
   * - Clean checkout of ``4c881cf``, base revision
     - sign-off: SIGNOFF PASS
     - 0.496
     - 0.000
     - 0.140
     - 0
     - 0
     - 2434.08 x 1285.20 um, 1,001,992 um2
     - First release build
   * - Clean checkout of ``4c881cf``, final revision
     - sign-off: SIGNOFF PASS, pins and outline frozen
     - 0.560
     - 0.000
     - 0.137
     - 0
     - 0
     - 2434.08 x 1285.20 um, 1,014,420 um2
     - First release build
   * - Final timing report on sign-off's extraction and cell Liberty, one mode and corner a session
     - final report of the ``4c881cf`` layout, layout unchanged
     - 0.495 (sign-off 0.496)
     - 0.000
     - 0.140 (sign-off 0.140)
     - unchanged
     - unchanged
     - 2434.08 x 1285.20 um, 1,001,992 um2
     - Timing against sign-off
   * - Static drop report with the kit's resistances, held activity and sign-off's feeds
     - drop report of the ``4c881cf`` layout, layout unchanged
     - not timed
     - not timed
     - not timed
     - unchanged
     - unchanged
     - 2434.08 x 1285.20 um, 1,001,992 um2
     - Static IR drop, flow against sign-off
   * - Release 1.0, base revision, clean checkout of ``e500483``
     - sign-off: SIGNOFF PASS, also at the release bars
     - 0.496
     - 0.000
     - 0.140
     - 0
     - 0
     - 2434.08 x 1285.20 um, 1,001,992 um2
     - Release 1.0
   * - Release 1.0, final revision, clean checkout of ``e500483``
     - sign-off: SIGNOFF PASS, also at the release bars; pins and outline frozen
     - 0.560
     - 0.000
     - 0.137
     - 0
     - 0
     - 2434.08 x 1285.20 um, 1,014,420 um2
     - Release 1.0
   * - Clock gating from synthesis, the platform's cell Liberty in every stage
     - final layout, sign-off's power check only: 35.03 mW
     - 0.202
     - 0.000
     - 0.114
     - not read
     - 0
     - 2434.08 x 1285.20 um, 42,776 cells synthesized
     - Power of release 1.1
   * - Timing-driven placement keeps no buffers of its own
     - sign-off: SIGNOFF FAIL, 64 bus ports with no buffer; power 34.43 mW
     - 0.498
     - 0.000
     - 0.102
     - 0 (1,366)
     - 0
     - 2434.08 x 1285.20 um, 970,593 um2
     - Power of release 1.1
   * - Delay lines and map written through enables, a buffer at every port, base revision
     - sign-off: SIGNOFF PASS; power 31.47 mW
     - 0.310
     - 0.000
     - 0.089
     - 0 (2,071)
     - 0
     - 2434.08 x 1285.20 um, 1,031,880 um2
     - Power of release 1.1
   * - The same, final revision
     - sign-off: SIGNOFF FAIL, scan chain 2 ends on the ring's reset synchronizer; power 31.42 mW
     - 0.446
     - 0.000
     - 0.125
     - 0 (1,227)
     - 0
     - 2434.08 x 1285.20 um, 1,044,387 um2
     - Power of release 1.1
   * - Chains end on core flip-flops, final revision
     - sign-off: SIGNOFF PASS; power 31.48 mW
     - 0.463
     - 0.000
     - 0.129
     - 0 (1,144)
     - 0
     - 2434.08 x 1285.20 um, 1,047,197 um2
     - Power of release 1.1
   * - First clean build of release 1.1, base revision, checkout of ``7992e29``
     - sign-off: SIGNOFF PASS, also at the release bars; power 31.47 mW
     - 0.310
     - 0.000
     - 0.089
     - 0 (2,071)
     - 0
     - 2434.08 x 1285.20 um, 1,031,880 um2
     - Release 1.1
   * - First clean build of release 1.1, final revision, checkout of ``7992e29``
     - sign-off: SIGNOFF PASS, also at the release bars; pins and outline frozen; power 31.48 mW
     - 0.463
     - 0.000
     - 0.129
     - 0 (1,144)
     - 0
     - 2434.08 x 1285.20 um, 1,047,197 um2
     - Release 1.1
   * - Release 1.1, base revision, clean checkout of ``c7618fc``
     - sign-off: SIGNOFF PASS, also at the release bars; power 31.47 mW
     - 0.310
     - 0.000
     - 0.089
     - 0 (2,071)
     - 0
     - 2434.08 x 1285.20 um, 1,031,880 um2
     - Release 1.1
   * - Release 1.1, final revision, clean checkout of ``c7618fc``
     - sign-off: SIGNOFF PASS, also at the release bars; pins and outline frozen; power 31.48 mW
     - 0.463
     - 0.000
     - 0.129
     - 0 (1,144)
     - 0
     - 2434.08 x 1285.20 um, 1,047,197 um2
     - Release 1.1
   * - P turned with its pins down under a 60 um band, base revision
     - global route
     - +0.387
     - 0.000
     - not read
     - (1,534)
     - not routed
     - 2434.08 x 1285.20 um, not read
     - Release 1.2
   * - Input band of 240 um under D0, base revision
     - global route
     - +0.560
     - 0.000
     - not read
     - (210)
     - not routed
     - 2434.08 x 1285.20 um, not read
     - Release 1.2
   * - Scan-enable tree by the registers that each clock gate clocks, base revision
     - global route
     - +0.573
     - 0.000
     - not read
     - (219)
     - not routed
     - 2434.08 x 1285.20 um, not read
     - Release 1.2
   * - Spare cells in the layout, base revision
     - sign-off: SIGNOFF FAIL on record alone, the figures having moved; power 31.73 mW
     - 0.322
     - 0.000
     - 0.123
     - 0 (220)
     - 0
     - 2434.08 x 1285.20 um, 1.0617 mm2
     - Release 1.2
   * - The same, final revision
     - sign-off: SIGNOFF FAIL on record alone; pins and outline frozen; power 31.90 mW
     - 0.150
     - 0.000
     - 0.117
     - 0 (517)
     - 0
     - 2434.08 x 1285.20 um, 1.0786 mm2
     - Release 1.2
   * - Grid with two cut columns at each rail crossing, base revision
     - sign-off's layout, timing and power checks: pass; power 31.74 mW
     - 0.342
     - 0.000
     - 0.079
     - 0 (23)
     - 0
     - 2434.08 x 1285.20 um, not read
     - Release 1.2
   * - Spare cells, new floorplan and grid, base revision, build of ``cb26829``'s flow in a working folder
     - sign-off: SIGNOFF PASS, figures recorded; power 31.69 mW
     - 0.176
     - 0.000
     - 0.117
     - 0 (34)
     - 0
     - 2434.08 x 1285.20 um, 1,062,543 um2
     - Release 1.2
   * - The same, final revision
     - sign-off: SIGNOFF PASS, figures recorded; pins and outline frozen; power 31.85 mW
     - 0.212
     - 0.000
     - 0.127
     - 0 (123)
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.2
   * - Release 1.2, base revision, clean checkout of ``a9b959a``
     - sign-off: SIGNOFF PASS, also at the release bars; power 31.69 mW
     - 0.176
     - 0.000
     - 0.117
     - 0 (34)
     - 0
     - 2434.08 x 1285.20 um, 1,062,543 um2
     - Release 1.2
   * - Release 1.2, final revision, clean checkout of ``a9b959a``
     - sign-off: SIGNOFF PASS, also at the release bars; pins and outline frozen; power 31.85 mW
     - 0.212
     - 0.000
     - 0.127
     - 0 (123)
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.2
   * - Metal change 1 on release 1.2's final database, in its kept build folder
     - sign-off: SIGNOFF PASS, figures recorded; no cell added, removed, moved or resized; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 19 nets routed again
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.3
   * - The same, with the wires of the six nets that only gain a load kept and the global route held to Metal1 to Metal3
     - routed, not timed; new shapes still on Metal4 and Metal5
     - not timed
     - not timed
     - not timed
     - no new global route
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.3
   * - The same, with Metal3 as the detailed router's top layer
     - stopped in detailed routing: no access point for the 144 bus pins on Metal5
     - not timed
     - not timed
     - not timed
     - no new global route
     - not routed
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.3
   * - Release 1.3, base revision, clean checkout of ``ec16562``
     - sign-off: SIGNOFF PASS, also at the release bars; power 31.69 mW
     - 0.176
     - 0.000
     - 0.117
     - 0 (34)
     - 0
     - 2434.08 x 1285.20 um, 1,062,543 um2
     - Release 1.3
   * - Release 1.3, final revision, clean checkout of ``ec16562``
     - sign-off: SIGNOFF PASS, also at the release bars; pins and outline frozen; power 31.85 mW
     - 0.212
     - 0.000
     - 0.127
     - 0 (123)
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.3
   * - Release 1.3, metal change 1, clean checkout of ``ec16562``
     - sign-off: SIGNOFF PASS, also at the release bars; base layers, pins and outline frozen; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 19 nets routed again
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.3
   * - Compact derivative, trials t1 to t13 in a working folder
     - routed; the floorplan chosen from them, t13
     - 0.251
     - 0.000
     - 0.123
     - 0 (836)
     - 0
     - 2310.72 x 1243.62 um, 1,073,746 um2
     - Compact floorplan
   * - Release 1.4, base revision, clean checkout of ``e8e99d8``
     - sign-off: SIGNOFF PASS, also at the release bars; the layout of release 1.3; power 31.69 mW
     - 0.176
     - 0.000
     - 0.117
     - 0 (34)
     - 0
     - 2434.08 x 1285.20 um, 1,062,543 um2
     - Release 1.4
   * - Release 1.4, final revision, clean checkout of ``e8e99d8``
     - sign-off: SIGNOFF PASS, also at the release bars; the layout of release 1.3; power 31.85 mW
     - 0.212
     - 0.000
     - 0.127
     - 0 (123)
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.4
   * - Release 1.4, metal change 1, clean checkout of ``e8e99d8``
     - sign-off: SIGNOFF PASS, also at the release bars; the layout of release 1.3; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 19 nets routed again
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.4
   * - Release 1.4, compact derivative, clean checkout of ``e8e99d8``
     - sign-off: SIGNOFF PASS, also at the release bars; own checks: spare control-unit rule missed; power 31.92 mW
     - 0.252
     - 0.000
     - 0.123
     - 0 (836)
     - 0
     - 2310.72 x 1243.62 um, 1,073,746 um2
     - Release 1.4
   * - Compact derivative, trial t15, route-only slots without rows
     - sign-off: SIGNOFF PASS (30 passed); own checks: spare control-unit rule missed; power 31.90 mW
     - 0.185
     - 0.000
     - 0.136
     - 0 (616), none over by five
     - 0
     - 2310.72 x 1243.62 um, 1,072,655 um2
     - Compact floorplan
   * - Metal change 2 on the release 1.4 build's metal change 1, stage that keeps Via3 and above
     - sign-off: 30 passed, record failed before the change's figures were recorded; own checks PASS; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 45 connections on Metal1 to Metal3
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Metal change 2 stage
   * - Release 1.5, base revision, clean checkout of ``2efb859``
     - sign-off: SIGNOFF PASS, also at the release bars; the layout of release 1.4; power 31.69 mW
     - 0.176
     - 0.000
     - 0.117
     - 0 (34)
     - 0
     - 2434.08 x 1285.20 um, 1,062,543 um2
     - Release 1.5
   * - Release 1.5, final revision, clean checkout of ``2efb859``
     - sign-off: SIGNOFF PASS, also at the release bars; the layout of release 1.4; power 31.85 mW
     - 0.212
     - 0.000
     - 0.127
     - 0 (123)
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.5
   * - Release 1.5, metal change 1, clean checkout of ``2efb859``
     - sign-off: SIGNOFF PASS, also at the release bars; the layout of release 1.4; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 19 nets routed again
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.5
   * - Release 1.5, metal change 2, clean checkout of ``2efb859``
     - sign-off: SIGNOFF PASS, also at the release bars; the layout of its trial; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 45 connections on Metal1 to Metal3
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.5
   * - Release 1.5, compact derivative, clean checkout of ``2efb859``
     - sign-off: SIGNOFF PASS, also at the release bars; own checks: spare control-unit rule missed; the layout of t15; power 31.90 mW
     - 0.185
     - 0.000
     - 0.136
     - 0 (616)
     - 0
     - 2310.72 x 1243.62 um, 1,072,655 um2
     - Release 1.5
   * - Fill trial 1, base revision, no keep-out, on release 1.5's layout
     - filled; flow's extraction with fill as ground wiring
     - 0.052
     - 0.000
     - 0.108
     - no new route
     - not run
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Fill
   * - Fill trial 4, base revision, 1 um keep-outs drawn 0.58 um
     - filled; density run: TM2.c alone fails
     - 0.047
     - 0.000
     - 0.109
     - no new route
     - 0 (filler rules)
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Fill
   * - Fill trial 4, compact derivative
     - filled; Metal2 global 34.62%, below 35%
     - -0.030
     - -0.047
     - 0.129
     - no new route
     - 0 (filler rules)
     - 2310.72 x 1243.62 um, 1,072,655 um2
     - Fill
   * - Fill trial 8, compact derivative, the plan of release 1.6
     - filled; Metal2 global 35.06%
     - 0.030
     - 0.000
     - 0.131
     - no new route
     - 0 (filler rules)
     - 2310.72 x 1243.62 um, 1,072,655 um2
     - Fill
   * - Fill trial 8, base revision
     - filled; Metal2 global 36.62%
     - 0.064
     - 0.000
     - 0.110
     - no new route
     - 0 (filler rules)
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Fill
   * - Release 1.6, base revision, clean checkout of ``b046752``
     - sign-off: SIGNOFF PASS, also at the release bars; release 1.5's layout with fill; density run: TM2.c alone, listed; with fill +0.064 ns setup, +0.110 ns hold; power 31.69 mW
     - 0.176
     - 0.000
     - 0.117
     - no new route
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.6
   * - Release 1.6, final revision, clean checkout of ``b046752``
     - sign-off: SIGNOFF PASS, also at the release bars; release 1.5's layout with fill; density run: TM2.c alone, listed; with fill +0.143 ns setup, +0.128 ns hold; power 31.85 mW
     - 0.212
     - 0.000
     - 0.127
     - no new route
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.6
   * - Release 1.6, metal change 1, clean checkout of ``b046752``
     - sign-off: SIGNOFF PASS, also at the release bars; release 1.5's layout with fill, TopMetal1's fill kept; with fill +0.143 ns setup, +0.128 ns hold; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 19 nets routed again
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.6
   * - Release 1.6, metal change 2, clean checkout of ``b046752``
     - sign-off: SIGNOFF PASS, also at the release bars; release 1.5's layout with fill, the fill of Metal4 up kept; with fill +0.143 ns setup, +0.112 ns hold; power 31.86 mW
     - 0.212
     - 0.000
     - 0.127
     - no new global route; 45 connections on Metal1 to Metal3
     - 0
     - 2434.08 x 1285.20 um, 1,076,505 um2
     - Release 1.6
   * - Release 1.6, compact derivative, clean checkout of ``b046752``
     - sign-off: SIGNOFF PASS, also at the release bars; own checks: spare control-unit rule missed; release 1.5's layout with fill; density run: TM2.c alone, listed; with fill +0.030 ns setup, +0.131 ns hold; power 31.90 mW
     - 0.185
     - 0.000
     - 0.136
     - 0 (616)
     - 0
     - 2310.72 x 1243.62 um, 1,072,655 um2
     - Release 1.6
   * - Speed grade, trial 1, at 7.233 ns with the grade's ID alone
     - routed and filled; the flow's final report with the fill: -0.319 ns setup, +0.110 ns hold
     - -0.182
     - not read
     - 0.114
     - 0 (23, none by more than two)
     - 0
     - 2434.08 x 1285.20 um, 45,980 synthesized
     - Speed grade
   * - Speed grade, trial 2, synthesis margin of 0.4 ns
     - routed and filled; with the fill +0.038 ns setup, +0.106 ns hold; sign-off: every timing check passed (+0.163 ns, +0.122 ns), not signed off for the bench's clock drift
     - 0.100
     - 0.000
     - 0.127
     - 0 (37, none by more than three)
     - 0
     - 2434.08 x 1285.20 um, 46,332 synthesized, 62,648 placed
     - Speed grade
   * - Speed grade, trial 3, trial 2 with product and sum registers in the FFT
     - routed and filled; with the fill -0.020 ns setup, +0.116 ns hold; not taken
     - 0.104
     - 0.000
     - 0.130
     - 0 (75, none by more than two)
     - 0
     - 2434.08 x 1285.20 um, 47,420 synthesized
     - Speed grade
   * - Release 1.7 trial 1, the mended RTL, all six configurations
     - routed and filled but metal change 2, whose global route overflowed at the D0 corner; the final revision -0.154 ns; with the fill from -0.112 ns (final revision) to +0.390 ns (base revision)
     - -0.154
     - -0.504
     - at least 0.094
     - metal change 2 overflowed; others 0 (63 to 874, up to 36 by five or more)
     - 0
     - 2434.08 x 1285.20 um and the derivative's 2310.72 x 1243.62 um
     - Release 1.7
   * - Release 1.7 trial 2, D0 corner kept free, ECO stage on every layout
     - routed and filled; with the fill +0.061 ns (metal change 2) to +0.178 ns (metal change 1); final revision 47 edges and compact derivative 298 by five tracks or more
     - 0.152
     - 0.000
     - at least 0.090
     - 0 (13 to 647)
     - 0
     - as trial 1
     - Release 1.7
   * - Release 1.7 trial 3, D1 corner kept free as well
     - routed and filled; with the fill -0.439 ns (metal change 2), -0.145 ns, -0.102 ns and -0.080 ns in three others; not taken
     - -0.529
     - -5.357
     - at least 0.105
     - 0 (38 to 929, up to 438 by five or more)
     - 0
     - as trial 1
     - Release 1.7
   * - Release 1.7, compact derivative at target densities 0.65 to 0.72
     - placed with the floorplan check; 0.68 fills the E1-F1 channel to 75.4% (bound 75%), 0.69 to 69.3%, routed and filled with +0.098 ns setup with the fill
     - 0.154
     - 0.000
     - 0.083
     - 0 (477, 9 by five or more) at 0.69
     - 0
     - 2310.72 x 1243.62 um
     - Release 1.7
   * - Release 1.7, base revision, laid out anew
     - sign-off: SIGNOFF PASS, also at the release bars; with fill +0.136 ns setup, +0.113 ns hold; power 31.91 mW
     - 0.240
     - 0.000
     - 0.126
     - 0 (61)
     - 0
     - 2434.08 x 1285.20 um, 44,954 synthesized, 61,960 placed
     - Release 1.7
   * - Release 1.7, final revision, laid out anew
     - sign-off: SIGNOFF PASS, also at the release bars; own checks: control-unit rule missed; with fill +0.128 ns setup, +0.108 ns hold; power 32.08 mW
     - 0.282
     - 0.000
     - 0.118
     - 0 (378, 47 by five or more)
     - 0
     - 2434.08 x 1285.20 um, 45,962 synthesized, 63,445 placed
     - Release 1.7
   * - Release 1.7, metal change 1, laid out anew
     - sign-off: SIGNOFF PASS, also at the release bars; own checks: control-unit rule missed; with fill +0.178 ns setup, +0.115 ns hold; power 31.59 mW
     - 0.405
     - 0.000
     - 0.130
     - 0 (72)
     - 0
     - 2434.08 x 1285.20 um, 45,908 synthesized, 63,109 placed
     - Release 1.7
   * - Release 1.7, metal change 2, laid out anew
     - sign-off: SIGNOFF PASS, also at the release bars; own checks: control-unit rule missed; with fill +0.061 ns setup, +0.121 ns hold; power 31.79 mW
     - 0.155
     - 0.000
     - 0.130
     - 0 (13)
     - 0
     - 2434.08 x 1285.20 um, 45,983 synthesized, 63,353 placed
     - Release 1.7
   * - Release 1.7, compact derivative, laid out anew
     - sign-off: SIGNOFF PASS, also at the release bars; with fill +0.098 ns setup, +0.083 ns hold; power 31.82 mW
     - 0.222
     - 0.000
     - 0.100
     - 0 (477, 9 by five or more)
     - 0
     - 2310.72 x 1243.62 um, 45,799 synthesized, 63,229 placed
     - Release 1.7
   * - Release 1.7, speed grade, laid out anew
     - sign-off: SIGNOFF OPEN (bench, coverage, mutants, gate-level listed), and the same four fail at the release bars; own checks: spare reach and control-unit rule missed; with fill +0.122 ns setup, +0.111 ns hold; power 33.26 mW
     - 0.243
     - 0.000
     - 0.122
     - 0 (44)
     - 0
     - 2434.08 x 1285.20 um, 46,278 synthesized, 62,600 placed
     - Release 1.7
