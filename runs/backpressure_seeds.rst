Backpressure run at other seeds
===============================

The final revision's backpressure run (``+test=backpressure``) passes at its listed seed 3, but at seeds 24 and 26 it failed its own stimulus check before the four checks of a frame that fits exactly. The failures were seen under sign-off's simulator (Verilator 5.046), with the bench that ``signoff run signoff/ifc_final.toml --only design,bench`` builds.

.. code-block:: text

   BENCH FAIL at 803941 ns: no steady frames of over 257 beats with parity 0 (last 169 and 169 beats)
   BENCH FAIL at 799440 ns: no steady frames of over 257 beats with parity 0 (last 128 and 128 beats)

Cause
-----

The run plans at least 50 hops in random stretches of 3 to 6 hops, each stretch a chirp or a random map, and then one chirp hop, which is repeated to the end. The fit checks need two frames in a row of the same length and over 257 beats, which only the chirp gives (316 beats, 317 with parity). The first of them judged frame 54 at seed 24 and frame 53 at seed 26, while the random stretches can take the plan to 55 hops. At seeds 24 and 26 the frames at the checks still came from a random map of 16 spans, with 169 and 128 beats. The block behaved correctly in both runs, and every frame checked before the failure matched the model.

Fix
---

After the parity toggles the run switches the signal to the chirp from the next hop on, whatever the plan holds, and then runs its six frames at 50% ready as before. Those frames give the detector's map time to settle, so the fit checks see chirp frames at every seed. The change is in the bench part of the parity patch alone. The RTL and the locked bench are unchanged. The patch of metal change 1 was regenerated on the new final copy, and only the line numbers and the index line of its bench hunks changed. The patch of the compact derivative applies unchanged after it.

Results
-------

Each column is the backpressure run at seeds 21 to 30 on that configuration's RTL and patched bench, under sign-off's simulator.

===== =============================== ============== ============== ==================
Seed  Final revision, before the fix  Final revision Metal change 1 Compact derivative
===== =============================== ============== ============== ==================
21    pass                            pass           pass           pass
22    pass                            pass           pass           pass
23    pass                            pass           pass           pass
24    fail, frames of 169 beats       pass           pass           pass
25    pass                            pass           pass           pass
26    fail, frames of 128 beats       pass           pass           pass
27    pass                            pass           pass           pass
28    pass                            pass           pass           pass
29    pass                            pass           pass           pass
30    pass                            pass           pass           pass
===== =============================== ============== ============== ==================

After the fix, seed 24 gave the lines below, and every other seed gave the same frame lengths.

.. code-block:: text

   frames of 316 beats with parity 0: 118 beats taken after the first, 2 frames dropped
   frames of 316 beats with parity 0: 119 beats taken after the first, 1 frames dropped
   frames of 317 beats with parity 1: 120 beats taken after the first, 2 frames dropped
   frames of 317 beats with parity 1: 121 beats taken after the first, 1 frames dropped
   BENCH PASS

The twelve listed runs pass on the final revision (``make final-bench``), on metal change 1 (``make m1-bench``, with its own run and its bad input) and on the compact derivative (``make compact-bench``). The switch changes the last frames of the run at seed 3 too, which now checks 71 frames with 18 dropped, against 17 dropped before.

Sign-off's coverage and mutant checks of the final revision (``signoff run signoff/ifc_final.toml --only design,coverage,mutants``) gave the figures of release 1.3 again: 99.7% of lines and 99.5% of branches, and 30 of 30 mutants caught, 20 of 20 in control logic.

Commands
--------

Each bench target leaves sign-off's compiled bench in ``build/signoff/NAME/bench/obj/bench`` (NAME is ``ifc_final``, ``ifc_final_m1`` or ``ifc_compact``). The seeds were run with sign-off's own command line for a run, with ``+frames`` added for the notes above.

.. code-block:: sh

   make final-bench
   for seed in $(seq 21 30); do
     build/signoff/ifc_final/bench/obj/bench +verilator+seed+1 +test=backpressure +seed=$seed +period_ns=8.138 +frames
   done

The column before the fix used the bench built by ``make final-bench`` from the parity patch as it was before the change.

Not run
-------

The seeds were not run under the project's simulator, and no seed beyond 30 was tried. Coverage and mutants of metal change 1 and the compact derivative were not run with the new stimulus.
