Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a concrete failing case. A second set of cases, found later by reading the plan and the requirements, follows as S1 to S6. The last column names the bench run (``+test=NAME``), check or run record that covers the finding.

Findings on the plan
--------------------

===== ========== ========================================================= ============================================================= =========================================
Id    Severity   Failing case                                              Fix                                                           Covered by
===== ========== ========================================================= ============================================================= =========================================
R1    serious    spans of frame n unknown when its first bins reach the    map of frame n decided from frames up to n-2, spans extracted ``+test=spans``
                 exponent logic, so a span peak saturates at 12 bits       during period n-1 and copied at the frame's first bin
R2    serious    a context packet sends a map register that the detector   each frame's sent map travels in its record in P              every run: context map checked against
                 is already rewriting                                                                                                    the union of the frame's spans
R3    serious    a one-sided reset clears one toggle, so an access is      only the core adopts the other side's toggle; the request     ``+test=core_reset``, ``+test=ring_reset``,
                 repeated or invented                                      toggle and held request survive both resets                   ``+test=resets``
R4    serious    SRAMs hold garbage after reset, so stale power is sent    no frame before its window holds only accepted samples; the   every run from random memory contents
                 as occupied and window 0 reads unwritten history          detector initializes S on its first frame                     (gate-level runs of sign-off)
R5    serious    a parity or scale write inside a frame mixes settings     frame-shaping fields copied at the window read and carried    ``+test=config``; in the final revision
                 or breaks a packet size                                   with the frame; parity counted in the drop check              also ``+test=backpressure`` (parity
                                                                                                                                         toggled with the FIFO nearly full)
R6    serious    the disable gate stops the bus, the ring and threshold    aggregation stages, ring node, registers and threshold path   ``+test=enable``
                 access                                                    never gated
R7    serious    centre strip at about 93% local density                   units spread into the channels; each region held to 65%       floorplan check in CI
R8    serious    west macro column taller than the outline                 core height from the tallest column, at least 1,200 um        floorplan check in CI
R9    minor      worst latency frame (16 spans) not the one measured       window read after 64 samples, next descriptor fetched during  ``+test=workload`` figures
                                                                           the current span, both figures measured on 16-span frames
R10   minor      a twiddle rotates 32767 + j32767 to 46,340, which wraps   saturation after every butterfly and multiplication, flagged  ``+test=overflow``
R11   minor      a core reset leaves an egress packet open                 the sink discards a packet whose size disagrees; see S2       ``+test=core_reset``
R12   minor      SRAM read budget and input hold optimistic                realistic figures and hold buffers budgeted                   sign-off timing, run records
R13   minor      pin total wrong                                           433 signal pins                                               floorplan check in CI
===== ========== ========================================================= ============================================================= =========================================

Cases from the second reading
-----------------------------

===== ========== ========================================================= =============================================================== =========================================
Id    Severity   Failing case                                              Fix                                                             Covered by
===== ========== ========================================================= =============================================================== =========================================
S1    serious    clearing the enable in mid-packet freezes the stream      on disable ``ddc_ready`` falls, frames in flight finish, the    ``+test=enable``
                 ports in mid-handshake and a pending threshold access     FIFO drains and the packet ends before the gates close; the
                                                                           threshold path is never gated
S2    serious    after a core reset the sink joins the cut packet to the   the first beat after each core reset has ``egress_tlast`` at 1  ``+test=core_reset``
                 next context packet and can accept the result             and no byte kept, which ends the cut packet
S3    serious    with both resets, the ring side resets its request        the request toggle and held request are never reset; only the   ``+test=resets``
                 toggle late and starts an access that nobody sent         core adopts, during its reset and three cycles after
S4    serious    a late window read is never made up, so every later       first read after 320 samples like every other; a window whose   ``+test=ddc``
                 frame exceeds 1,800 cycles                                read would start over 250 cycles late is skipped and counted
S5    serious    the extractor cannot merge 256 runs before the next       two bins per cycle, and the 15 widest gaps kept during the      ``+test=random``, ``+test=spans``
                 frame needs its spans                                     scan with a stated rule for ties
S6    serious    no timing mode checks hold between the two domains in     the shift mode's constraints leave ``scan_en`` free, so the     sign-off timing in mode ``shift``
                 the scan capture cycle                                    capture cycle is timed with both domains on ``clk_core``
===== ========== ========================================================= =============================================================== =========================================

Power change of release 1.1
---------------------------

Two register structures that load in every cycle were changed for workload power, and the change was reviewed before its RTL was written, in the same way, from the requirements, the plan and this specification. The FFT's flip-flop delay lines of stages 4 to 6 (32, 16 and 8 words) become circular buffers: a pointer steps in every cycle, the word at the pointer is read and then written, and each word is loaded once in its line's length through its own enable, which synthesis turns into a clock gate. The detector's map being filled takes 16 bits at a time from a 15-bit collecting register at the position of the group's last bin, instead of shifting all its bits in every cycle. Both keep every port's value in every cycle.

===== ========== ========================================================= =============================================================== =========================================
Id    Severity   Failing case                                              Fix                                                             Covered by
===== ========== ========================================================= =============================================================== =========================================
P1    minor      a multiplexer tree with pointer bit 0 on its first level  the read is an AND-OR of the words with the decoded one-hot     sign-off's workload power, run record
                 switches 448 select pins in every cycle, about 1.45 mW,   word enables, of which two change in a cycle                    Power of release 1.1
                 a third of what the three lines draw
P2    minor      the group at positions 496 to 511 would be written into   the map being filled holds 496 bits (groups 0 to 30), and the   every bench run (map checked against the
                 bits that the 511-bit map register does not have          last group goes straight into the completed map                 union of the frame's spans)
===== ========== ========================================================= =============================================================== =========================================

The review also worked the delay of each line from any pointer value and across the wrap, frames with and without gaps, a restart in mid-frame and in mid-group, underrun frames, four-state start-up, scan shift and capture through the new gates, and the area in the centre strip, and found no fault there. It left two questions to the layout: the latency that the new gates add behind the FFT's own gate, and the slack of the read path into the next butterfly.

Spare cells of release 1.2
--------------------------

The spare-cell plan (Specification, Spare cells) was reviewed before any release carried it, from the requirements, the plan, this specification, the insertion script and a first placement with the spares, with the changes of the Specification's table worked through on the synthesized read path of the registers. The plan and its insertion were then changed as below.

===== ========== ========================================================= =============================================================== =========================================
Id    Severity   Failing case                                              Fix                                                             Covered by
===== ========== ========================================================= =============================================================== =========================================
M1    serious    the floorplan check counts the spare flip-flops as scan   the floorplan check leaves the spares to the own spare check,   ``make check-floorplan`` in CI, ``make
                 flip-flops on no chain, so every landing fails            which holds their scan pins tied                                spares``
M2    serious    a clock gate in every cluster puts about 130 more sinks   the sequential kinds stand in every other cluster of every      sign-off's workload power and goal
                 on the core clock's tree, about 0.35 mW of the base       other lattice row and in the control units' clusters, with a
                 revision's 0.53 mW below its goal                         reach of their own of 400 um
M3    minor      the reach is judged at the first placement only, and      the own spare check measures the reach on each revision's final ``make spares``
                 repair buffers placed later lie up to 168 um from a       layout, the insertion keeps a margin for drift, and the
                 spare; the derivation left out the input slew and the     derivation counts the slew and sends the packer's worst paths
                 driver's share of the wire                                through the buffer
M4    minor      the ring node's cluster is clocked from ``clk_core``, so  the ring node's clusters take the clock of its registers        ``make spares`` (clock pins)
                 a ring register made from it would cross domains without
                 a listed scheme
M5    minor      moving a spare flip-flop's clock pin onto a leaf of the   a change drives the cluster gate's enable instead, and the leaf Metal-only changes, Procedure
                 tree can take the leaf past the fanout limit of 8         stays as built
M6    minor      each tie drives 8 inputs, the fanout limit, and no        ties take 7 inputs at most, and every cluster has a high tie    ``make spares`` (ties)
                 cluster has a constant 1                                  cell
M7    minor      a long new net cannot get an antenna diode in a metal-    every cluster has an antenna diode, tied low                    ``make spares`` (counts)
                 only change
M8    minor      clusters that the reach calls for stand in the channels   a cluster goes into a channel only where no free place outside  the global route's congestion, run record
                 beside P, which the floorplan keeps for routes            it is near                                                      Release 1.2
M9    minor      the spares and their tie nets are marked against repairs, a change clears the mark on the cells that it uses              Metal-only changes, Procedure
                 and the database refuses to reconnect such pins
M10   minor      a comparator of several bits needs an XOR2 for each, and  every cluster has two, and the Specification states what one    Specification, Spare cells
                 a cluster had one                                         bit needs
===== ========== ========================================================= =============================================================== =========================================

The review found the lattice and reach arithmetic consistent, the spares fixed and unresized through placement, its repair, the clock tree and hold repair, the tree joined to every spare clock gate, the halos and densities within their limits, and the placed netlist with the spares equivalent to the RTL. A sticky status bit set by a datapath event and cleared by a re-enable and by the core reset, read through the registers' read path, fits one control cluster beside the registers. It takes the flip-flop, an AOI21, two inverters and a 2:1 multiplexer on the existing decode of the status address, and a changed bit of the identifier takes a 2:1 multiplexer or a tie.

Compact derivative
------------------

The floorplan of the compact derivative (Specification, Compact derivative) was reviewed before its first release build by a reviewer who had no part in the plan. The review read the plan, the flow's settings and scripts and the trial layouts that existed then, up to t5 of the run record Compact floorplan, and counted pins, tracks and nets at each channel, slot and gap, the bus stages' timing, the region densities, the grid against the bus corridor, and the 512-word reads. It found the channels and the gaps beside P within their tracks, the bus stages with at least 2.1 ns of setup and 0.136 ns of hold, no Metal5 strap of T or H in the corridor, and hold into every macro at least 0.165 ns. Workload power, static drop and the ECO stage were not part of the review.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - With the stack of D0 and D1 40 um east of the strip's centre (trial t5), the gap between D0 and H is 87 um at the height where H's top reaches 20 um above D0's bottom. The global route had 82 gcells over the reserve there and 40 of the 54 places over by five tracks or more, with about 259 vertical tracks asked for where 190 exist.
     - The stack stands at the strip's centre, which leaves 127 um to H and 110 um to S. Placement regions for the framer, which the review proposed, were not tried.
     - run record Compact floorplan (t4, t11 and the chosen trial), the release build's per-layer congestion report
   * - C2
     - serious
     - D2's pin edge stands 23 um above D1's top and 70 um east of it in t5. 290 nets that cross y = 495 um turn round D2's lower west corner, and one vertical gcell edge there carries 24 routes on 14 tracks.
     - Fixed with C1: the gap east of D1 is 110 um with the stack centred. The FFT's stage 4 delay line was not given a region.
     - as C1
   * - C3
     - serious
     - The first bus stage's 144 fixed flip-flops stand over DDC data pins 0 to 10 in the input band, where the cells reach 78.8% of the free area, and 31% of t5's overflow lies within 100 um of them.
     - Tried and not adopted: with the stage 150 um west and its columns twice as far apart (t9, t10) the overflow rose to 877 edges over the reserve and 65 over by five, against 732 and 6. The stage stays at the centre line.
     - run record Compact floorplan (t9, t10)
   * - C4
     - serious
     - t5 misses setup at the slow corner after the routed repair (-0.087 ns). D1's write data register is driven from the input band by a NAND3 of drive 1 on 124 fF with 1.68 ns of slew.
     - A derivative's layout goes through an ECO stage on the finished database, which buffers every stage slower than 0.8 ns on a failing path halfway to its load, then repairs and routes the touched nets again. On t5 it gave +0.142 ns.
     - sign-off's slack check on the derivative, the flow's final report
   * - C5
     - serious
     - The derivative's configuration included the base revision's feed points, 157 of whose 1,261 points lie outside the compact die.
     - ``signoff/ifc_compact_sources.toml`` is written by ``scripts/gen_power_sources.py`` from the derivative's outline, and the configuration includes it.
     - sign-off's ir check, the flow's drop report
   * - C6
     - minor
     - Regions within 75% at placement reach 77.1% at the end of the flow in t5, and the check's centre region covers the whole strip, so the input band is never judged alone.
     - Not changed. The limit holds the placed netlist before the clock tree, as in the revisions, and nothing in the later flow failed on density.
     - floorplan check in CI (compact-place)
   * - C7
     - minor
     - The 512-word reads keep positive slack in t5 but lose most of their margin against the final revision (F0 0.249 ns against 0.657 ns), and 37 capture registers stand more than 150 um from their macro's pins.
     - Not changed. No flow step places the capture registers at the pin edge, and the margin is listed among the weak points.
     - sign-off's slack check at the slow corner
   * - C8
     - minor
     - The spare check failed its control-unit rule on t5 (the span extractor's registers 63.0 um from a cluster against 61.5 um for the other cells), and a layout of the base revision's netlist in the same floorplan failed its reach (159.7 um from a tie cell on F0's pin edge, run record Compact floorplan).
     - The further clusters also reach a line 5 um outside each macro's pin edge, where repair adds tie cells after the spares are placed. Trials with more reach margin or smaller register groups added so many clusters that the control-unit rule failed for up to four units.
     - ``make spares`` in the derivative's own checks
   * - C9
     - minor
     - The route-only slots keep their rows, so their Metal1 rails and via stacks to TopMetal1 take 9 of the 190 vertical tracks across the gap between D0 and H.
     - The route-only slots have no rows (``passage_rows_removed``), so they hold no rails, via stacks or cells. In trial t15 the slot between S and D1 has no gcell over the reserve by five tracks, and its Metal2 overflow falls from 768 to 496 tracks.
     - run record Compact floorplan (t15), the derivative's per-layer congestion report
   * - C10
     - minor
     - The Specification cited a run record that did not exist and gave no overflow for the chosen arrangement.
     - The run record Compact floorplan gives every trial's per-layer overflow and timing.
     - run record Compact floorplan

Speed grade
-----------

The plan of the speed grade (Specification, Speed grade) was reviewed before its RTL changes were written by a reviewer who had no part in it. The review read the requirements, the plan, the grade's constraints, flow settings, sign-off configuration and patch, the bench and the SRAM and cell Liberty files, and timed concrete paths on the first two layouts of the grade (trials 1 and 2 of the run record Speed grade) at the slow and fast corners with the fill. It found every class of the table met in both trials: the least setup slack at a macro input was 1.79 ns, the least hold into a macro 0.16 ns, the least hold from a macro to its capture registers 1.16 ns, the capture registers' next stage 1.56 ns of setup and 0.15 ns of hold, the port paths 0.729 ns of setup and 0.148 ns of hold, the clock gates 0.663 ns of setup, and the least pulse-width slack 2.89 ns. The port budgets follow from the scaling, and the grade's limits equal the locked ones.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Metal change 2's 31.86 mW scales to 35.84 mW at 7.233 ns, 0.66 mW under the grade's 36.5 mW goal. The planned RTL changes add about 720 flip-flops on the FFT's clock, which runs in every workload cycle, and their clock alone takes about 2.5 mW.
     - The RTL changes were made in trial 3 and not taken, since they also lowered the slack (Specification, Speed grade, RTL changes). The plan states the power budget.
     - sign-off's power goal on the grade's final layout
   * - G2
     - serious
     - The Interface document gives only 8.138 ns for ``clk_core`` and no ``ID`` of the grade, and the Integration notes give no clock insertion, macro skew or timing views of the grade, whose mean register insertion at the slow corner is 3.00 ns against 2.0 to 2.76 ns for the final revision.
     - The Interface document gives the grade's clock, port budgets, ``ID`` and latency, and the Integration notes have a section Speed grade.
     - Interface, Clocks; Integration notes, Speed grade
   * - G3
     - serious
     - The plan's RTL changes rested on trial 1 alone. Its only placed figure, -0.411 ns at rotator 8's operand, comes from two gates driving 54 fF each with 1.1 ns of slew, which no RTL change touches, and trial 2 with the synthesis margin alone closed with +0.038 ns with the fill.
     - The plan gives trial 2's placed figure and what sets it, and the RTL changes were judged by a layout of their own (trial 3).
     - run record Speed grade, trials 2 and 3
   * - G4
     - minor
     - The plan said that hold from a macro to its capture registers gains the advance, which it loses, gave the clock tree stage's advances instead of the routed ones, and said that the gates of E0, E1 and H stand near their macros, which they do not.
     - The text is corrected, and the routed advance of each macro at the slow and fast corners is tabled.
     - Specification, Speed grade, Macro clocking
   * - G5
     - minor
     - The budget's sum was off (5.66 to 6.29 ns, not 5.9 to 6.3), the 256-word reads leave 0.76 to 1.22 ns without clocking ahead, and the derate on the unshared clock branches, 0.1 to 0.2 ns at 2.7 to 3.0 ns of insertion, was left out.
     - The figures are corrected and the clock derate added.
     - Specification, Speed grade, Path budgets
   * - G6
     - minor
     - The fill took 0.137 ns from trial 1's worst path (stage 4, -0.182 ns without and -0.319 ns with it, on a net that rose from 43.3 to 51.7 fF), and the plan budgeted nothing for it.
     - The budget names up to about 0.15 ns for the fill, and the run record gives each trial's slack with and without it.
     - own check ``fill-timing``
   * - G7
     - minor
     - The four delay buffers of the unit gates leave the ungated port registers of the bus stages and the reset synchronizer 0.25 to 0.28 ns early of the mean at the slow corner, against 168 ps in release 1.6, which the bus budget did not subtract.
     - The offset is stated and taken from the bus budget. It passes sign-off's 0.5 ns limit with macros.
     - sign-off's clocks check (port skew) at every corner
   * - G8
     - minor
     - The plan's latency figures disagreed with the Specification's latency table, and its threshold-access figure was counted from the wrong start.
     - No RTL change is taken, so the grade keeps the final revision's cycles, and the plan now says so.
     - the workload run's latency figure
   * - G9
     - minor
     - With ``+period_ns=7.233`` both simulators run the bench's clock at 7.234 ns, and the bench's guard against reset edges near a clock edge drifts by 1 ps a cycle, so it holds only about 300 cycles. The plan said the drift needed 83,000 cycles, and that the workload's clock is the constraints' clock.
     - The text is corrected. The bench is locked, so its failures stand in ``signoff/pending`` and the grade is not signed off while they stand.
     - ``signoff/pending`` rows of the grade's bench runs
   * - G10
     - minor
     - With the sums registered, a frame's last flag and the next frame's first difference clip could fall in one cycle of the stage's overflow flag, which stays right only because setting wins over clearing.
     - The change was not taken.
     - none needed
   * - G11
     - minor
     - The spare plan assumes a spliced gate costs about 0.4 ns, but the detector's and the span extractor's least setup slack is 0.17 to 0.19 ns at 7.233 ns, and fill, density and current density were not discussed.
     - The plan states that a change there needs the cluster's buffer, and gives the fill's densities and the expected current density.
     - ``make spares``, the density run and the own current density check of the grade
