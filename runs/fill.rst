Fill
====

Release 1.6 fills every configuration with metal on Metal1 to Metal5 and TopMetal1 (Specification, Metal fill). The runs below decided the plan. They were made on the release 1.5 build's final databases of the base revision, the final revision and the compact derivative, with the fill stage and the extraction run by hand outside the build, and the densities read from the merged GDS with a KLayout script that takes every layer's drawn and fill shapes over the block's boundary and every 800 x 800 um window at a step of 400 um. On one layout that script gave the density deck's global figures to within 0.03% (Metal2 36.14% in both).

Does sign-off's extraction count fill?
--------------------------------------

The base revision's DEF was filled with the flow platform's stock fill rules (105,557 shapes) and run through sign-off's parasitics check alone (``signoff run signoff/ifc.toml --only parasitics``), with the DEF that sign-off reads replaced by the filled one. Sign-off's database held all 105,557 fill shapes, and its extraction gave every one of the 59,885 nets exactly the capacitance of release 1.5's run without fill (641.789 pF in all at the slow corner). Sign-off's extraction leaves fill out, so its timing is the timing without fill. That is listed in ``signoff/pending`` under ``fill_extraction`` with a reason that starts with 'tool:', and the flow's own extraction of the filled layout, with every fill shape as a wire of the ground net, stands in (own check ``fill-timing``). On the same layout that extraction read 706.4 pF in all, 10% more, and up to 62% more on single nets.

Trials
------

Slack is the flow's final report at func, slow corner, with the fill as ground wiring. Without fill it was +0.175 ns (base), +0.212 ns (final) and +0.184 ns (compact derivative). Densities are global, in percent.

===== ============================================ ========== ======= ======= ======= ======= ======= =========
Trial Fill                                         Layout     Metal1  Metal2  Metal3  Metal4  Metal5  Setup ns
===== ============================================ ========== ======= ======= ======= ======= ======= =========
s     the platform's stock rules                   base       32.87   24.74   29.97   30.81   25.62
1     1 to 5 um shapes, 0.5 um to wires, no        base                                               +0.052
      keep-out
2     as 1, keep-outs of 2 um (1.5 um drawn)       base       37.74   33.11   35.82   44.04   47.27   +0.065
3     as 2, 0.42 um to wires                       base       37.89   33.99   36.24                   +0.061
4     as 3, keep-outs of 1 um (0.58 um drawn)      base       37.96   36.14   37.31   47.03   50.06   +0.047
4     same                                         final      37.99   35.88   37.35   46.89   49.51   +0.114
4     same                                         compact    38.56   34.62   36.89   45.53   48.85   -0.030
5     as 4, setup-critical nets kept 2 um clear    compact                                            +0.023
6     as 5, ten shapes a layer                     compact    40.27   35.14   37.31   46.36   51.13   +0.014
7     as 6, no keep-out for the clock              compact            35.52   37.37                   +0.009
8     as 6, keep-outs drawn whole, 0.6 um on       compact    40.26   35.06   37.29   45.40   50.07   +0.030
      Metal1 to Metal3, 1 um above
8     same                                         base       40.86   36.62   37.88   47.04   51.34   +0.064
===== ============================================ ========== ======= ======= ======= ======= ======= =========

The stock rules (5 x 2 um shapes 1 um from wires) left Metal2 at 24.7% and nine windows below 25%. Outside the macros the base revision's Metal2 is only 9.7% wiring, but the 2 um shapes fit few of the gaps between wires.

Fill without keep-outs (trial 1) took 0.123 ns from the base revision's worst path, in the FFT's stage 4, where an ``o21ai_1`` drives 83 fF of wire. Keep-outs on the clock, port, bus and read nets changed that path little, because it is none of those, and keep-outs of 2 um cost Metal2 the 35% minimum (trials 2 and 3).

The compact derivative has the least room. With 1 um keep-outs its Metal2 fell to 34.6%, and its worst setup slack fell by 0.214 ns to -0.030 ns. Keeping the 24 paths below 0.4 ns of setup slack, 262 nets, 2 um clear of fill brought it back to +0.023 ns (trial 5), and a longer list of shapes, with 3 and 2 um steps between 5 and 1 um, raised Metal2 to 35.1% (trial 6). Without the clock's keep-out Metal2 rose only to 35.5% (trial 7), so the clock keeps its own.

A check of trial 4's base DEF found fill 0.42 to 0.58 um from clock wires where the plan asked for 1 um. The fill reaches the edge of a fill obstruction and keeps no spacing from it, so a keep-out drawn the distance less the 0.42 um spacing held fill only 0.58 um off. Trial 8 draws each keep-out its whole distance, and limits it to 0.6 um on Metal1 to Metal3, the layers nearest their minimums. A second pass of the fill with its grid shifted by 0.71 and 1.42 um added only 0.27% to the compact derivative's Metal2 and was not adopted.

Trial 8 is the plan of the release. Its fill broke none of the kit's filler rules in the kit's deck (tables metalnfiller and topmetal1filler) on either layout.

Sign-off on the trials
----------------------

Before the release, sign-off ran on trial layouts in the build that the release started from, beside other work.

================================================ ============================================= ========= ===========
Run                                              Verdict                                       drc       Memory peak
================================================ ============================================= ========= ===========
base revision, trial 4, plain run, ``-j 4``      SIGNOFF PASS, 30 checks, the extra rules too  2,253 s   15.3 GB
base revision, trial 4, density run              TM2.c alone fails, listed                     847 s     8.1 GB
final revision, trial 6, density run             TM2.c alone fails, listed                     841 s     6.0 GB
compact derivative, trial 6, density run         TM2.c alone fails, listed                     764 s     7.7 GB
compact derivative, trial 8, density run         TM2.c alone fails, listed; Metal2 35.07%      780 s     6.0 GB
================================================ ============================================= ========= ===========

The plain run's LVS (725 s) and routing check, which traces fill for shorts, passed with the fill in the DEF and the GDS, and its timing equalled release 1.5's, since its extraction leaves fill out. Its peak came 19 minutes in, during the decks, and the run took 40 minutes. These peaks set the phases of the release (run record Release 1.6).

Current density with the fill
-----------------------------

The current density check (``make current``) takes each signal net's capacitance from sign-off's slow-corner extraction, which leaves fill out. It was run once on the plain trial run of the base revision above with that extraction replaced by the flow's, which counts trial 4's fill as ground wiring at the same 1.12 scale. The worst bound rose from 0.529 to 0.568 of the limit, on the same net (``scan_enable_0_707``, 522 fF to 560 fF through a 0.16 um Metal1 segment), and no net came near its limit.

After release 1.6
-----------------

Three runs were made on the release 1.6 build after the release, with commit ``e7105e2``. None changes a layout, and the release's own results stay as its record gives them.

Sign-off's extraction, tried again. The plain runs of release 1.6 read each configuration's filled DEF, and the DEF that sign-off writes back from its database holds the whole fill (``FILLS 321628`` in the base revision, 319,453, 319,417 and 319,437 in the final revision and the metal changes, 256,536 in the compact derivative). Their parasitics at the slow, typical and fast corners, 15 files, were compared with those of release 1.5's plain runs, which had no fill, both from sign-off 1.6d. All 15 are equal in every line after the five lines of the header, of which only the date differs. Sign-off's extraction therefore still leaves fill out, and the row ``fill_extraction`` stays.

Typical corner with the fill. Release 1.6's final report timed each mode at the slow and fast corners, and sign-off also times the typical corner. The flow's final report now times all three (``flow/report_final.tcl``, one session a scene), and ``fill-timing`` requires all six scenes. It was run on copies of each configuration's routed database and filled extraction from the release build; the slow and fast rows came out equal to the release's, and ``fill-timing`` passed on all five and failed on its bad input on each.

=================== ========================= ========================= =========================
Configuration       ``func`` typical          ``shift`` typical         sign-off, typical, no fill
                    setup / hold (ns)         setup / hold (ns)         ``func`` setup / hold (ns)
=================== ========================= ========================= =========================
``ifc``             +2.571 / +0.213           +3.893 / +0.212           +2.675 / +0.208
``ifc_final``       +2.119 / +0.195           +3.810 / +0.195           +2.227 / +0.229
``ifc_final_m1``    +2.119 / +0.195           +3.811 / +0.195           +2.227 / +0.229
``ifc_final_m2``    +2.119 / +0.182           +3.811 / +0.182           +2.227 / +0.229
``ifc_compact``     +2.360 / +0.229           +3.963 / +0.229           +2.499 / +0.233
=================== ========================= ========================= =========================

No scene has a slew, capacitance or fanout violation. The worst hold slack with the fill lies below sign-off's in the final revision and the metal changes, by up to 0.047 ns. Its endpoint in the final revision, ``u_regs.threshold_bin[8]`` (scan data from the detector), has 0.266 ns in sign-off's typical report and 0.195 ns with the fill. Both use the same constraints, derates and capacitance scale, but how much of the difference is the fill's and how much the two timers' own was not worked out.

Signal nets with the filled capacitance. The current density check now takes each net's wire capacitance as the larger of sign-off's slow-corner extraction and the flow's slow-corner extraction with the fill as ground wiring. It was run on the release 1.6 sign-off outputs with the release build's filled extraction, and passed on all five:

=================== ================ ================ =========================================================
Configuration       release 1.6      with the fill    worst net
=================== ================ ================ =========================================================
``ifc``             0.529            0.568            ``scan_enable_0_707``, 560.0 fF through 0.16 um of Metal1
``ifc_final``       0.424            0.488            a packer clock net, 240.5 fF through 0.16 um of Metal1
``ifc_final_m1``    0.424            0.488            the same net
``ifc_final_m2``    0.424            0.487            the same net
``ifc_compact``     0.436            0.469            an FFT clock net, 231.3 fF through 0.16 um of Metal1
=================== ================ ================ =========================================================

About 58,600 to 59,000 nets of each configuration took the filled figure. No net came over its bound, so none needed its wire tree. The check's bad inputs gained a copy of the filled extraction with the first net's total raised to 1000 units, on which the nets part failed (``agg_in[0]``, 454 times its limit). The supply grid's figures do not depend on the capacitance and are unchanged.

Keep-outs over the router's patches
-----------------------------------

The fill stage now walks each kept-out net's wire a second time with the wire decoder and draws a keep-out around every patch, at the patch's layer and the class's distance, as around the wires. It writes each class's nets and its distance on each layer beside the filled DEF (``fill_CLASS_nets.txt``, ``fill_keep_outs.txt``), and a metal change takes the bus nets of the revision that it changes as it takes the critical ones, because metal change 2's database lacks the masters' sequential flags that the bus query reads and found no bus net. The own check ``fill-distance`` (``scripts/fill_distance.py``) reads the filled DEF with the LEFs and the class lists and gives, for each class and layer, the least distance from a fill shape to the class's wires, vias, patches and pins, and fails on any shape nearer than the keep-out. On a copy of the base revision's filled DEF with one Metal2 fill shape moved onto a clock wire (``make fill-distance-bad``) it failed with "1 to clock on Metal2".

The old and the new stage were run on copies of the release 1.6 build's final databases of all five configurations, at 4 threads, each metal change from the filled layout of the revision before. The old stage reproduced release 1.6's filled DEFs byte for byte. Least distance in um, release 1.6 then the new stage, with the count of fill shapes nearer than the keep-out in brackets:

========= ========= ======== =============== =============== =============== =============== ===============
Class     Layer     Keep-out Base            Final           Metal change 1  Metal change 2  Compact
========= ========= ======== =============== =============== =============== =============== ===============
clock     Metal2    0.6      0.420 (2661),   0.420 (2781),   0.420 (2780),   0.420 (2780),   0.420 (2575),
                             0.600           0.600           0.600           0.600           0.600
clock     Metal3    0.6      0.420 (525),    0.420 (522),    0.420 (521),    0.420 (520),    0.420 (418),
                             0.600           0.600           0.600           0.600           0.600
clock     Metal4    1.0      0.580 (560),    0.580 (634),    0.580 (634),    0.580 (634),    0.580 (565),
                             1.000           1.000           1.000           1.000           1.000
port      Metal2    0.6      0.425 (52),     0.430 (33),     0.430 (33),     0.425 (35),     0.420 (57),
                             0.600           0.600           0.600           0.600           0.600
port      Metal4    1.0      0.590 (51),     0.585 (88),     0.585 (88),     0.585 (88),     0.585 (79),
                             1.000           1.000           1.000           1.000           1.000
bus       Metal2    0.6      0.420 (47),     0.430 (49),     0.430 (49),     no bus nets,    0.420 (42),
                             0.600           0.600           0.600           0.600           0.600
bus       Metal4    1.0      0.580 (60),     0.580 (43),     0.580 (43),     no bus nets,    0.585 (45),
                             1.000           1.000           1.000           1.000           1.000
read      Metal2    0.6      0.420 (31),     0.420 (35),     0.420 (35),     0.420 (35),     0.425 (36),
                             0.600           0.600           0.600           0.600           0.600
critical  Metal2    2.0      1.590 (74),     1.580 (44),     1.580 (44),     1.580 (44),     1.580 (29),
                             2.000           2.000           2.000           2.000           2.000
========= ========= ======== =============== =============== =============== =============== ===============

Every other class and layer was at its keep-out or beyond before and after, but for a few shapes of Metal3 (port, bus, read and critical, 1 to 16 shapes in a configuration) and Metal4 (read, critical, up to 9), which the new stage also clears. Metal1 and Metal5 were already clear, no kept-out net has a shape on TopMetal1, and every configuration passes the check. Metal change 2's bus class was measured after the stage took metal change 1's 312 bus nets: its refilled Metal1 to Metal3 had stood 0.42 to 0.43 um from bus wires before (28, 337 and 1,115 shapes nearer than 0.6 um), and now stands 0.600 um or more from them, with 198 fill shapes fewer.

The fill lost 76 to 205 shapes a configuration, on Metal2 (37 to 113), Metal3 (5 to 29) and Metal4 (11 to 87), and metal change 2 198 more for its bus. The global densities of Metal2 fell by 0.02 to 0.03 points and those of Metal3 and Metal4 by at most 0.03, by the KLayout script of ``make density-figures``, and the least 800 um window by at most 0.02 points. The compact derivative's Metal2 went from 35.064% to 35.046% by that script, against 35.07% in the density deck for release 1.6, and the density deck (``signoff run signoff/ifc_compact_density.toml --only drc`` in a scratch checkout, on the new filled GDS) read 35.05%, with TM2.c alone failing. Every filled DEF without its ``FILLS`` section is byte-identical to release 1.6's unfilled DEF (``ifc.def``), compared as in release 1.6, so only the fill changed. The fill stage took 2 to 9 s, and the check 29 to 45 s a layout. Timing with the new fill, the density deck and the current density were not run on these copies.

A clean checkout of commit ``2851231`` then made the patched copies and laid out the base revision, the compact derivative and the speed grade in one make at three jobs, the first two phases of ``make signoff``, at 8 threads. The base revision's DEF equals release 1.6's, and the compact derivative's filled DEF without its fill equals release 1.6's unfilled one. With the new fill the flow's final report gave:

==================== ================================ ================================
Scene                Base revision, 1.6 then new      Compact derivative, 1.6 then new
==================== ================================ ================================
``func`` slow setup  +0.064, +0.064 ns                +0.030, +0.029 ns
``func`` fast hold   +0.110, +0.110 ns                +0.131, +0.131 ns
``shift`` fast hold  +0.110, +0.110 ns                +0.131, +0.118 ns
==================== ================================ ================================

The compact derivative's hold fell at ``agg_out[54]``, whose data arrives as before (1.353 ns) while its required time rose from 1.221 to 1.235 ns: the port budgets count from the mean clock arrival, which came 14 ps later with less fill beside the clock nets' patches. Both stay positive. The same checkout then ran the next phase of ``make signoff`` at 4 sign-off threads: the plain sign-off runs of the base revision and the compact derivative gave SIGNOFF PASS (29 checks each, 36 and 38 minutes, 15.7 and 15.4 GB at their peaks), their current density checks passed with the same worst bounds as release 1.6 (0.568 and 0.469), the base revision's own checks passed, with ``fill-distance``, and the compact derivative's failed only the spare rule under its row. The final revision and both metal changes were laid out in that phase as well. Their filled DEFs without the fill equal release 1.6's, and ``fill-distance`` passed on all three, metal change 2's bus class at 0.600 um on Metal2 and Metal3. In the phase after, the plain sign-off runs of the final revision and metal change 1 gave SIGNOFF PASS (30 checks each, 41 and 40 minutes, 17.8 and 17.6 GB at their peaks), their current density checks passed (worst bound 0.488 on both, as in release 1.6), and their own checks passed. In the next, metal change 2's plain run gave SIGNOFF PASS (30 checks, 39 minutes, 16.9 GB) and its current density check passed (0.487). The density decks of the five and the release bars on the new fill come with release 1.7.

What was not done
-----------------

- Until the section below, the keep-out did not reach the router's small patches on a wire (``RECT`` in the DEF), which the wire walk of the stage does not return, so fill could stand 0.42 um from a patch of a kept-out net.
- Fill is timed as grounded wiring, which bounds floating fill from above. No extraction of floating fill was run, since neither extraction here can model it.
- The compact derivative's global Metal2 density is 35.07% in the density deck, 0.07 points above the minimum. A metal change of the derivative would have to keep it.

After release 1.7
-----------------

Sign-off's extraction was tried a third time, on release 1.7's base revision, with sign-off 1.6d as in both tries before. A configuration equal to ``signoff/ifc.toml`` but for its ``def``, which named the layout's DEF without fill (``build/ifc/final/ifc.def``, no ``FILLS`` section) instead of the filled one, ran the parasitics check alone (``--only parasitics``, one thread, 339 s, 3 of 3 items passed) on the layouts of the interrupted release 1.7 build, whose six DEFs are byte-identical to those of the clean release build. Its parasitics at the slow, typical and fast corners were compared with those of the release build's plain run of the base revision, whose database held the whole fill (``FILLS 318263`` in the DEF that sign-off writes back). All three files are equal in every line after the five lines of the header, of which only the date differs. Sign-off's extraction still leaves fill out, and the row ``fill_extraction`` stays.
