Density and extra rules
=======================

The block carries no fill. Its GDS holds nothing on any fill layer, and the chip's fill is placed over the whole chip, the block included (Integration notes, Fill and density). From this release on, the plain sign-off run of each configuration runs the kit's extra DRC rules (``[decks] extra_rules = true``). A density configuration beside each one includes it and adds the kit's density rules (``[decks] density = true``), so a run of it checks the extra rules and the density rules together.

Each density configuration was run once with sign-off 1.6d, on the GDS of the release 1.3 build (run record Release 1.3). The base, final and metal change 1 GDS files are unchanged since that build, and the GDS files that the runs read have the same SHA-256 as that build's.

.. code-block:: sh

   signoff run signoff/NAME_density.toml --only drc -j 4 --out /var/cache/ifc-density/NAME

NAME was ``ifc``, ``ifc_final`` and ``ifc_final_m1``. The three runs ran side by side, while a layout ran on the same machine, so every time below was measured under load.

.. code-block:: text

   signoff 1.6d: ifc_density (block, ihp-sg13g2); logs in /var/cache/ifc-density/ifc
   FAIL  drc          3 of 14 items passed, 1510 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1217.04, 642.60) in ifc
           fail rule/M5Fil.h: 18 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1199.76, 885.83) in ifc, (799.76, 885.83) in ifc, (1999.76, 399.37) in ifc and 15 more
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1217.04, 642.60) in ifc

The three items that passed in each run are the GDS held to the database (no shape missing, no cell that differs) and the decks themselves, which ran 862 KLayout rules and the density rules. Every failed item is a density rule. The verdict is ``SIGNOFF FAIL`` in all three, with every other check not run.

Extra rules
-----------

The extra rules are 272 rules in six decks, and none of them gave a marker in any of the three configurations. ``extra0`` holds the front-end, device, seal ring and pad rules that the main decks leave out, ``extra1`` to ``extra4`` the latch-up rules, and ``extra5`` the wide-metal, metal fill shape, via and slot rules of Metal1 to TopMetal2. Each extra deck and the density deck run on one thread, and sign-off ran four decks at a time.

=========================== ============ ============= ================ ==========
Deck, rules                 ``ifc``      ``ifc_final`` ``ifc_final_m1`` Markers
=========================== ============ ============= ================ ==========
``extra0``, 179             1,312 s      1,314 s       1,317 s          0
``extra1``, LU.a            219 s        219 s         220 s            0
``extra2``, LU.d            560 s        553 s         572 s            0
``extra3``, LU.d1           536 s        560 s         544 s            0
``extra4``, LU.c and LU.c1  567 s        565 s         570 s            0
``extra5``, 88              330 s        333 s         334 s            0
``density``                 537 s        545 s         547 s            48, 49, 49
drc check                   1,510 s      1,524 s       1,542 s
whole run                   25 min 12 s  25 min 26 s   25 min 44 s
=========================== ============ ============= ================ ==========

The main decks took about as long as in the release 1.3 build (the back-end deck of the base revision 254 s here against 251 s there), so the extra decks and the density deck make up the added time. ``extra0`` alone runs for about 22 minutes and sets the length of the check. The drc check of the release 1.3 build, with the 590 main rules alone, took 617 s (base), 605 s (final) and 690 s (metal change 1). A plain run now runs the same decks without the density deck, and its drc check is expected to take about as long as here, because ``extra0`` is the longest deck. That figure is an estimate, since no plain run with the extra rules is part of this record.

Density
-------

The density deck read the merged GDS, the SRAMs' own layout included, over the block's boundary of 2,434.56 x 1,286.46 um (3,131,964 um2). The global rules take each layer's area over that boundary. The window rules take 800 x 800 um windows at a step of 400 um, with an added row and column that end on the top and right edges, which makes 18 windows. Figures are from the deck's log and markers, as a percentage of the boundary's or the window's area.

============================== ======= ============== ============== ================ ===============
Rule                           Minimum ``ifc``        ``ifc_final``  ``ifc_final_m1`` ``ifc_compact``
============================== ======= ============== ============== ================ ===============
M1.j, global Metal1            35      32.62          32.78          32.78            34.57
M2.j, global Metal2            35      22.22          22.29          22.29            24.06
M3.j, global Metal3            35      27.66          28.01          28.02            30.15
M4.j, global Metal4            35      23.77          23.75          23.75            25.99
M5.j, global Metal5            35      16.74          17.08          17.07            18.37
TM1.c, global TopMetal1        25      15.93          15.93          15.93            15.91
TM2.c, global TopMetal2        25      0.00           0.00           0.00             0.00
M2Fil.h, Metal2 in a window    25      13.48 (10)     13.64 (10)     13.64 (10)       (9)
M3Fil.h, Metal3 in a window    25      18.71 (4)      19.91 (5)      19.93 (5)        (2)
M4Fil.h, Metal4 in a window    25      14.05 (9)      14.03 (9)      14.04 (9)        (7)
M5Fil.h, Metal5 in a window    25      12.41 (18)     13.22 (18)     13.21 (18)       (15)
============================== ======= ============== ============== ================ ===============

For a window rule the table gives the worst window and, in brackets, how many of the 18 windows fall below the minimum. The worst window is the same on every layer and in every configuration, x 800 to 1,600 um and y 486 to 1,286 um, over the northern part of the centre strip. TopMetal2 is empty because it belongs to the chip. TopMetal1 holds nothing but the block's supply straps.

The block meets the other 26 density rules alone, in all three configurations:

- global Activ between 35 and 55% (AFil.g, AFil.g1), at 36.83% (base) and 36.92% (final and metal change 1)
- Activ between 25 and 65% in every window (AFil.g2, AFil.g3)
- global GatPoly of at least 15% (GFil.g), at 20.24% and 20.16%
- Metal1 of at least 25% in every window (M1Fil.h)
- the maximum global densities of Metal1 to Metal5 (60%, M1.k to M5.k), TopMetal1 and TopMetal2 (70%, TM1.d, TM2.d), and LBE (20%, LBE.i)
- the maximum window coverage of Metal1 to Metal5 (75%, M1Fil.k to M5Fil.k)
- the slit density of wide plates on Metal1 to TopMetal2 (Slt.i)

The 11 rules that fail are minimums, which the chip's fill must make up (Integration notes, Fill and density): the global densities of Metal1 to Metal5, TopMetal1 and TopMetal2, and the window coverage of Metal2 to Metal5.

Not run
-------

The compact derivative (``ifc_compact``) was run later, on the GDS of the release 1.4 build, with ``signoff run signoff/ifc_compact_density.toml --only drc -j 2`` beside that build, in 3,584 s for the drc check (59 min 44 s in all, under load). It fails the same eleven rules and meets the same others, with global Activ at 37.65% and GatPoly at 18.85%. Its column gives the global densities from the density deck's log and, in brackets, the number of failing windows from its markers. The worst window coverage of the derivative was not worked out. Its extra rules ran as one deck of the same rules (3,414 s) and gave no marker. The density figures are the block's alone, without the chip's fill or its TopMetal2 straps, and were not run with fill. In this record the extra rules ran only inside the density runs, with ``--only drc``, so no other check of sign-off ran beside them.

Release 1.5
-----------

The two layouts that release 1.5 changed were run again, with ``signoff run signoff/ifc_final_m2_density.toml --only drc -j 4`` on metal change 2's GDS and ``signoff/ifc_compact_density.toml`` on the compact derivative's, both from GDS files that are identical to those of the release 1.5 build, side by side while that build's last release runs went. Both fall short of the same eleven minimums as before and meet the other rules. Metal change 2 fails as many windows as metal change 1 (Metal2 10, Metal3 5, Metal4 9, Metal5 18), and the derivative without rows in its route-only slots as many as in release 1.4 (Metal2 9, Metal3 2, Metal4 7, Metal5 15). The drc check took 1,888 and 1,715 s. No extra rule gave a marker.

Release 1.6
-----------

From release 1.6 every configuration carries metal fill, and the figures above are those of the GDS without it (run record Fill). The density configurations now include the limits and the files of their configuration rather than its whole sign-off configuration, and set ``extra_rules = false``, so a density run checks the main rules and the density rules and leaves the extra rules to the plain run. ``make signoff`` and ``make release`` run each density run as a judged run, and TM2.c, the global TopMetal2 minimum, stands in ``signoff/pending`` because TopMetal2 belongs to the chip.
