Release 1.3
===========

Release 1.3 adds the final revision's first metal change to release 1.2. Metal change 1 sets ``STATUS`` bit 2, ``OVERFLOW_SEEN``, when a frame is counted in ``OVERFLOWS``, and makes ``ID`` read 0x49464303 (Parity, Metal change 1). It is made on the spare cells of the final revision's layout, in the metal and via layers alone (Metal-only changes, Metal change 1). The base and final revisions are those of release 1.2.

Release 1.3 is all three configurations from one clean build of commit ``ec16562``. A fresh clone of that commit, with an empty build folder, ran ``make release THREADS=8``, which built and judged the base revision, the final revision and metal change 1, and then ran the release bars on all three. The whole build took 73 minutes.

.. code-block:: text

   ifc                  SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_own              signoff-own: PASS
   ifc_final            SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_own        signoff-own: PASS
   ifc_final_m1         SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_own     signoff-own: PASS
   ifc_release          SIGNOFF PASS ifc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ifc_final_release    SIGNOFF PASS ifc_final: 30 passed; not applicable: lock, rebuilt, levels, faults
   ifc_final_m1_release SIGNOFF PASS ifc_final_m1: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared the figures of every run with ``runs/signoff.csv`` and passed. The rows of metal change 1 were recorded from a build of the change on release 1.2's kept build folder, whose final revision this build reproduced. Both revisions' final DEFs are byte-identical to those of release 1.2, and the change's DEF is byte-identical to that of the recorded build. The lock check had nothing to compare in the clone, which holds no copy of the locked files beside it. ``signoff lock`` on the project's checkout gave ``LOCK PASS``, and CI runs the lock check at every landing (10 passed, 0 failed on ``ec16562``).

The change
----------

A scripted stage (``flow/metal_change.tcl``, ``make m1-layout``) reads the final revision's routed database of the same build and applies the connections of ``eco/metal_change_1.tcl``. It first checks the driver of each of the eight design nets that the change reads. It then moves 20 pins, destroys the wires of the 18 nets whose pins changed, and routes them again with an incremental global route and the detailed router, which ended with no violation and no antenna violation. Fill, tie cells and every other cell stay as they were. Extraction, timing, the GDS and the views follow as for a revision.

The gates were worked out by hand from the final revision's netlist. The flag is a spare flip-flop behind its cluster's clock gate, whose enable moves onto the datapath clock enable, as in the span extractor's own gate. Its next state is the overflow count's enable, or the flag while no restart comes, from an a21oi and an inverter. Two multiplexers give the read values: bit 2 takes the flag while ``STATUS`` is addressed, and bit 0 reads 1 while ``ID`` is addressed.

===================== ========= ============ ======================== ==================
Spare                 Kind      Cluster      Farthest driver (um)     Farthest load (um)
===================== ========= ============ ======================== ==================
spare_110_slgcp_1_0   slgcp_1   spare_110    190.9                    0.0
spare_110_sdfrbpq_1_0 sdfrbpq_1 spare_110    191.1                    17.6
spare_110_a21oi_1_0   a21oi_1   spare_110    221.3                    20.5
spare_110_inv_1_0     inv_1     spare_110    20.5                     15.4
spare_110_mux2_1_0    mux2_1    spare_110    274.2                    85.2
spare_110_mux2_1_1    mux2_1    spare_110    187.0                    38.2
===================== ========= ============ ======================== ==================

The picture below shows the change over the final revision, in the window that its wires span, drawn by ``make m1-picture`` (added after ``ec16562``) from the DEFs of this build. The spares used are the green cluster, with the response register just to its left and the span extractor's count about 200 um to its right. Red wires were removed, blue ones are design nets routed again and yellow ones are new.

.. image:: ifc_final_m1_change.png

Cluster ``spare_110`` is the control cluster beside the register block. The nets routed again are the eight design nets ``_001872_`` (datapath clock enable), ``net32403`` (core reset), ``_001944_`` (restart, inverted), ``_003081_`` (overflow count enable), ``_006272_`` (``STATUS`` decode), ``net33248`` (``ID`` decode), ``_006362_`` and ``_006286_`` (read values of bits 2 and 0), the five new nets ``overflow_seen``, ``overflow_seen_next``, ``overflow_seen_next_n``, ``status_read_2`` and ``id_read_0``, and five tie nets of the cluster. The router also moved the wire of one neighbouring net. Sign-off counts 19 nets rerouted.

Slack of the new paths
----------------------

The flow's final report gives the worst path through every moved pin in each mode and corner, from extracted parasitics, one mode and corner a session (``change_paths_*.txt``). The table gives the worst pin of each part of the change, in ns.

================================= ================= ================= ================= =================
Pin, setup / hold                 func, slow        func, fast        shift, slow       shift, fast
================================= ================= ================= ================= =================
mux2_1_0/A0, read value of bit 2  2.695 / 1.575     6.134 / 0.571     44.194 / 1.575    47.697 / 0.571
mux2_1_1/A0, read value of bit 0  2.980 / 1.380     6.212 / 0.508     44.521 / 1.380    47.790 / 0.508
a21oi_1_0/B1, count enable        2.952 / 1.617     6.060 / 0.576     44.814 / 1.617    47.922 / 0.576
sdfrbpq_1_0/D, flag's loop        2.952 / 0.746     6.060 / 0.265     44.814 / 0.746    47.922 / 0.265
slgcp_1_0/GATE, clock enable      6.438 / 1.114     7.369 / 0.364     48.300 / 1.114    49.231 / 0.364
sdfrbpq_1_0/RESET_B, core reset   4.650 / 2.667     6.662 / 0.966     5.241 / none      7.028 / none
================================= ================= ================= ================= =================

The decode inputs of the multiplexers come from the ring node's request and have no hold path in the functional mode, where the crossing is bounded by a maximum delay alone. The reset pin has no hold path in the shift mode, whose constraints hold the reset pins false for hold. No hold repair was needed, and no spare buffer or delay cell is used. Sign-off's timing of the whole block gave setup +0.212 ns (functional) and +1.343 ns (shift) at the slow corner and hold +0.127 ns at the fast corner, against +0.212, +1.341 and +0.127 ns for the final revision. The workload power is 31.86 mW against the final revision's 31.85 mW and its goal of 32.5 mW, and the static drop is 0.112% in both.

Masks
-----

``make gds-compare`` compared the change's GDS with the final revision's, layer by layer, and found nine layers that differ. Every other layer, the base layers, TopVia1 and TopMetal1 included, is the same, and so is the bounding box.

============== ============= ============ ===============
Layer          Shapes before Shapes after XOR area (um2)
============== ============= ============ ===============
Metal1         5,625,882     5,625,892    11.907
Via1           2,466,873     2,466,887    1.319
Metal2         3,647,561     3,647,616    61.377
Via2           1,316,199     1,316,224    4.079
Metal3         1,417,495     1,417,574    285.611
Via3           667,589       667,613      1.877
Metal4         210,951       211,015      231.720
Via4           309,941       309,960      1.769
Metal5         87,329        87,362       483.986
============== ============= ============ ===============

Metal1 and Via1 change with every pin that moves, and Metal2, Via2 and Metal3 carry the short new wires. Metal4, Metal5, Via3 and Via4 change because the stage destroys and routes again the whole wire of each touched net. Six of the eight design nets ran partly on Metal4 and Metal5, and the router uses those layers again. Two trial runs of the stage on release 1.2's final database tried to keep them. With the wires of the six nets that only gain a load kept, the router joined the new pins to those wires, but still placed new shapes on Metal4 and Metal5. With Metal3 as the router's top layer, detailed routing stopped at once, because the 144 aggregation bus pins on Metal5 then have no access point. Keeping the four upper masks would need the two nets that lose a load to be cut where they run on Metal3 or below, and every other wire held while the new ones are routed.

Bench
-----

The patch's bench judges every ``STATUS`` and ``ID`` read of the twelve runs against the new map, and its model keeps ``OVERFLOW_SEEN``. Its new run, ``+test=overflow_seen``, shows the bit clear in a run without overflow, set by the rotated corner frame, held over frames without overflow, over ``CONTROL`` writes and over a disable, cleared by a re-enable, read set six times by the ring while every frame overflows, clear again until an overflow frame's last bin after a re-enable, and cleared by a core reset. A bench holds twelve runs at most, so the run is sign-off's extra bench, which coverage and mutants count in a plain run. The project runs it itself with the simulator on the patched RTL (CI) and on the change's final netlist (the change's own checks), and both passed. On the final revision's RTL it fails, on the ``ID`` read and on ``OVERFLOW_SEEN`` clear after an overflow frame.

Coverage of the patched RTL reached 99.7% of lines and 99.5% of branches, and every mutant of the default draw was caught (30 of 30, 20 of 20 in control logic). No mutant of that draw lands in the new logic. A draw with ``--seed 3`` put one there (``overflow_seen`` stuck at 0), which the new run caught. Thirteen mutants of the new logic made by hand were run against all thirteen runs, and twelve were caught. The last, ``bin_valid`` stuck at 1 in the count enable, is equivalent, because the transform's last-bin flag already includes valid. None of these hand mutants is kept.

Own checks
----------

The own checks passed on the change's layout: the scan shift simulation through all six chains, the four-state run of the patched RTL from both resets, the bus stages, pin sides and positions, the outline and pins against the base revision and release 1.0, nothing on TopMetal2, and the spare check with the list of used spares. That check found exactly the six listed spares in use, every other spare still tied and open, and the reach of the spares left at 141.7 um for the logic kinds and 357.4 um for a flip-flop and a clock gate. The GDS comparison passed with only Metal and Via layers changed, and failed on a copy with a square on Activ and one on TopMetal1.

Not run: the kit's extra DRC rules, which a release leaves out above 10,000 cells, and DRC density. The flag register has no scan access. The bench cannot place a restart and an overflow count in one core cycle, so the rule that the count wins is not simulated. No Liberty view is judged by sign-off.
