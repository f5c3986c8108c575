Speed grade
===========

The speed grade ``ifc_fast`` (Specification, Speed grade) was laid out three times at 7.233 ns in the revisions' outline, each time by the whole flow from synthesis to the filled layout and its views, at 8 threads. Every trial clocks the macros 1.2 ns ahead of their capture registers. Slack is at the slow corner in ``func``, hold the worst of both modes at the fast corner, both from the flow's own reports. The final report counts the fill as ground wiring, and the routed figures before it come from the router's extraction without fill.

============================== ===================== ===================== =====================
Figure                         Trial 1               Trial 2               Trial 3
============================== ===================== ===================== =====================
change                         the grade's ID only   synthesis margin of   trial 2 with product
                                                     0.4 ns                and sum registers
synthesized cells (registers)  45,980 (8,277)        46,332 (8,277)        47,420 (8,973)
placement, ideal clocks        -0.411 ns             -0.776 ns             not read
after the clock tree           +0.184 ns             +0.281 ns             +0.198 ns
global route                   +0.100 ns             +0.226 ns             +0.072 ns
routed and repaired            -0.164 ns             +0.100 ns             +0.104 ns
after the ECO stage            -0.182 ns             +0.100 ns, no change  +0.104 ns, no change
final, with the fill           -0.319 ns             +0.038 ns             -0.020 ns
hold at the fast corner, fill  +0.110 ns             +0.106 ns             +0.116 ns
typical corner, fill           +2.025 ns, +0.194 ns  +1.968 ns, +0.223 ns  +2.060 ns, +0.228 ns
============================== ===================== ===================== =====================

Trial 2 is the grade's layout. Its placement figure comes from one gate of the packer's drop counter driving 144 fF of wire that placement left unbuffered (1.85 ns on an ``sg13g2_a221oi_1``), which the clock tree stage's repair buffers. Without it the FFT's worst was -0.092 ns at stage 4.

Trial 1
-------

The first synthesis estimated the clock missed by 0.04 ns. Routed, every class closed but the FFT's word-delay stages and general rotators:

::

   -0.319  13  u_fft.u_stage3.out_data      -> u_fft.u_stage4.out_data
   -0.188  18  u_fft.u_delay4.pointer       -> u_fft.u_stage4.out_data
   -0.154   2  u_fft.u_rotator6.twiddle_im  -> u_fft.u_rotator6.rounded_re
   -0.135   1  u_fft.u_delay4.pointer       -> u_fft.u_stage4.overflow
   -0.126  14  u_fft.u_stage6.out_data      -> u_fft.u_rotator6.rounded_re
   -0.075  12  u_fft.u_rotator2.twiddle_re  -> u_fft.u_rotator2.rounded_im

(worst slack in ns, endpoints, start and end register groups, with the fill). The worst path spends 0.73 ns on two inverters that carry stage 3's output to stage 4's 32-word line and adder, 3.5 ns in the 17-bit sum's carry chain, and 1.1 ns in an ``sg13g2_o21ai_1`` that drives the output select's 46 fF. Without the fill it was -0.182 ns, and the fill raised the net from stage 3 from 43.3 to 51.7 fF. The routed layout lost up to 0.42 ns against synthesis's estimate, in the FFT behind its clock gate and the gate's four delay buffers.

Trial 2
-------

Synthesis read its constraints with 0.65 ns of setup uncertainty instead of 0.25 ns and built the FFT's adders and multipliers faster, for 352 more cells. The worst classes with the fill:

::

   +0.038  14  u_fft.u_stage4.out_data      -> u_fft.u_rotator4.rounded_im
   +0.080   4  u_fft.u_rotator6.twiddle_re  -> u_fft.u_rotator6.rounded_re
   +0.083   1  u_fft.u_stage5.out_data      -> u_fft.u_stage6.overflow
   +0.149   6  u_fft.u_stage6.out_data      -> u_fft.u_rotator6.rounded_re
   +0.166   7  u_fft.u_stage3.out_data      -> u_fft.u_stage4.out_data
   +0.170   1  u_detector.q_magnitude_1     -> u_detector.q_cross_2

The fill took 0.062 ns from the worst path (+0.100 ns without it).

Trial 3
-------

Trial 3 kept trial 2's margin and changed the RTL as trial 1 had called for: the rotators 2, 4 and 6 registered their four products ahead of the sum (163 flip-flops each), and the butterflies of stages 4 to 6 registered their unscaled sums and the line's word ahead of the scaling and output select (69 each). The FFT grew by exactly 6 cycles, the workload's latency went from 1,526 to 1,532 cycles, and the bench's runs gave the same results as on the unchanged RTL under both simulators. A unit bench of the butterfly and the rotator against the unchanged modules, one cycle apart, with saturating inputs, back-to-back frames and restarts, passed, and failed on each of three deliberate faults. The worst classes with the fill:

::

   -0.020   5  u_fft.u_stage3.out_data      -> u_fft.u_stage4.output_sum_im
   -0.015  11  u_fft.u_stage4.out_data      -> u_fft.u_rotator4.product_im_re
   +0.037   9  u_fft.u_stage2.out_data      -> u_fft.u_rotator2.product_im_re
   +0.074   7  u_fft.u_rotator6.twiddle_re  -> u_fft.u_rotator6.product_re_re

The new registers moved the worst paths but did not shorten them. Synthesis, which now estimated these paths as met, built stage 4's sum as a ripple adder of 4.8 ns behind 1.0 ns of fanout to the 32-word line, and the products as slow trees. The changes added 1,088 cells and 696 flip-flops on the FFT's clock, whose clock alone would take about 2.4 mW at the workload. They were not taken.

Sign-off of trial 2
-------------------

A plain sign-off run of trial 2's layout (``signoff run signoff/ifc_fast.toml -j 4``, 44 minutes, 16.5 GB at its peak) passed 26 checks. It failed the bench, coverage, mutants and gate-level checks, all on the ``core_reset`` run at seed 7 and the locked bench's clock drift (Specification, Speed grade, Bench), which stand in ``signoff/pending``, and its ``record`` check, since ``runs/signoff.csv`` had no row for the grade yet. The figures:

================================= ===========================================
Figure                            Trial 2
================================= ===========================================
setup, ``func``, slow             +0.163 ns
setup, ``func``, typical          +2.056 ns
setup, ``shift``, slow            +1.582 ns
hold, fast (``func``, ``shift``)  +0.123 ns, +0.122 ns
hold, typical                     +0.220 ns
clock-pin slew at typical         67.2 ps
port skew                         352 ps (limit 500 ps with macros)
workload power                    33.83 mW (goal 36.5 mW)
static IR drop                    0.145%
cells                             46,332 synthesized, 62,648 placed
throughput, latency               512 and 1,526 cycles
================================= ===========================================

A timing session on the final database with the flow's filled extraction, one corner at a time in ``func``, read the ports and the 512-word reads: the least setup slack at a port was +0.746 ns (``scan_in[3]``) and +0.786 ns (``egress_tready`` to a clock gate), the bus +1.617 ns in and +1.434 ns out, and the least hold +0.127 ns (``ring_in_data[4]``). The worst 512-word read had +0.323 ns of setup (H, ``B_DOUT[0]`` to its capture register) and the least hold from a 512-word macro +1.704 ns (S).

``make fast-signoff`` at commit ``5fed595`` then ran the same layout again through sign-off with ``--record``, which wrote the grade's row of ``runs/signoff.csv``, and gave the same figures and SIGNOFF OPEN (26 passed; open: bench, coverage, mutants and gate-level, each under its row), 43 minutes and 16.4 GB at its peak. Its current density check passed: the supply grid's worst is 0.252 of the kit's limit (Metal1, a cell's supply pin), the SRAM supply pins' 0.004, and the signal nets' worst bound 0.672 at 138.26 MHz with the larger of sign-off's and the filled capacitance, on ``scan_enable_0_804`` (0.107 mA through Metal1 0.16 um wide), against 0.568 in the base revision at 122.88 MHz.

The release bars on the same layout (``make fast-release``, 22 minutes, 14.6 GB) failed the same four checks, bench, coverage, mutants and gate-level, since the bars leave nothing open. ``make verdicts`` now counts a release run as listed when every check that failed there stands open in the configuration's plain run, and judged both runs listed; ``make verdicts-bad`` must see it fail a release run that also failed a check not open in the plain run.

Its own checks (``make fast-verdict-own``, 25 minutes) passed the scan shift simulation, the four-state simulation, the layout targets, the spares (every cell within 144.8 um of a spare of each logic kind and 356.8 um of a flip-flop and a clock gate), ``fill-timing`` and ``fill-distance``. Both changes' own runs failed, ``overflow_seen`` on the bench's clock drift and ``context_only`` on the same and on its aim (Specification, Speed grade, Bench), under their rows in ``signoff/pending``. The density run of the filled GDS failed TM2.c alone, under its row. The densities, by ``make density-figures``:

========= ========== ====================
Layer     Global %   least 800 um window %
========= ========== ====================
Metal1    40.41      39.34
Metal2    35.98      31.55
Metal3    37.38      31.02
Metal4    46.16      41.59
Metal5    50.18      41.93
TopMetal1 46.12      45.74
========= ========== ====================

A clean checkout of commit ``2851231``, laying out the speed grade beside the base revision and the compact derivative in one make at three jobs and 8 threads, gave a filled DEF byte-identical to trial 2's, so the committed files rebuild the grade's layout exactly. Its plain sign-off run in that checkout, beside metal change 2's, gave SIGNOFF OPEN with the same figures (39 minutes, 17.3 GB at its peak), and its current density check passed.

What was not done
-----------------

- The grade has no coverage or mutant figure of its own, since both checks stop at the failing ``core_reset`` run. Its RTL differs from metal change 2's by the ``ID`` constant alone.
- No attempt changed the macro clocking for E0, E1 and H, whose chains arrive 0.78 to 1.01 ns ahead against the 1.2 ns target, since their reads met.
- Trial 3's RTL changes were not tried with a larger synthesis margin, which might have kept synthesis from slowing the new shorter paths.
