First synthesis
===============

This run synthesized the complete RTL for the first time, flat, against the slow corner (1.08 V, 125 C)
with the functional constraints. The units were still being edited, so the figures are those of the RTL
with 8,228 flip-flops. The tool's own lines behind this record are in ``tools/synthesis_first.log``.

Size
----

The netlist has 47,781 standard cells, 8,228 of them flip-flops, and the 11 macros. The standard cells take
0.770 mm\ :sup:`2`, against 0.69 mm\ :sup:`2` planned. Sign-off's size check passed with
``synth_cells=47781``, against a bound of 93,000 (1.5 times the specification's 62,000). The estimate of
the layout met the 8.138 ns clock with 0.22 ns to spare, and its latest path ran through the twiddle
multiplication of FFT stage 6.

================================================ ================== ============= ========== ====== ==========
Unit                                             Planned flip-flops Planned cells Flip-flops Cells  Area (um2)
================================================ ================== ============= ========== ====== ==========
framer (``u_framer``)                            250                900           364        1,424  27,391
FFT (``u_fft``)                                  3,700              15,500        3,523      25,718 381,127
detector (``u_detector``)                        1,400              3,500         1,721      6,292  126,610
span extractor (``u_spans``)                     450                2,200         1,232      9,283  133,244
packer (``u_packer``)                            400                2,000         602        2,830  49,773
egress FIFO (``u_egress``)                       180                500           205        657    14,159
ring node and registers (``u_ring``, ``u_regs``) 530                2,000         289        1,265  23,077
aggregation stages (``u_agg``)                   288                300           288        289    14,116
clock gates, clock mux, reset synchronizers      \-                 2,400         4          23     488
total                                            7,200              29,300        8,228      47,781 769,986
================================================ ================== ============= ========== ====== ==========

Logic that synthesis builds carries no hierarchical name. Each unit is therefore given the gates in the
fan-in of its own flip-flops, macros and clock gates, and 222 gates that two units reach are counted once.
The planned 2,400 cells of the last row include the hold buffers on the macro inputs, which come only
with the layout.

The FFT and the span extractor are the two large departures. In the FFT the twiddle rotators of stages 2,
4 and 6 take 5,976, 4,931 and 4,640 cells, and the flip-flop delay lines of stages 4 to 9 another 3,894.
The rotator of stage 8, which multiplies by eighth roots of unity only, takes 1,394. In the span
extractor the map scan, which keeps the 15 best gaps between runs (``u_spans.u_scan``), takes 6,351 cells and the record
writer 1,790. The whole block is 1.63 times the planned cell count and 1.12 times the planned area, so
the added cells are mostly small gates.

Equivalence
-----------

The synthesized netlist, and the netlist placed by the layout flow with its six scan chains stitched, were
both proved equal to the RTL, with ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` taken off both
sides. The proof of the synthesized netlist took 30 s on 8 threads. Synthesis, floorplan, placement and
the proof of the placed netlist together (``make ci-synth``) took 67 s, well inside the CI budget.

Constraints
-----------

Sign-off's early run passed ``sdc``, ``constrained`` and ``exceptions`` in both modes on the synthesized
netlist and on the placed netlist, with 12 exceptions and 19,650 and 44,346 timed endpoints. The run used
a sign-off configuration with ``[[timing.port]]`` entries that ``signoff/ifc.toml`` does not have yet:
drivers for the clock, reset and test pins, and the port budgets of the shift mode, including the scan
pins (20 ns in shift, 3.0 ns in functional mode). Without them the ``sdc`` check fails on ``driver/func``,
``driver/shift``, ``input_delay/shift``, ``output_delay/shift`` and ``load/shift``.

============================================ =============== ===============
Early sign-off check                         Without entries With entries
============================================ =============== ===============
sdc                                          18 of 23        23 of 23
constrained                                  19 of 19        19 of 19
exceptions                                   3 of 3          3 of 3
============================================ =============== ===============

What failed or was not checked
------------------------------

The early run on the placed DEF could not read it. Sign-off reads the layout with the flow platform's
technology LEF, whose TopVia1 generate rule has another name than the one in the PDK's LEF, which the
layout flow reads, so the DEF's grid vias name a rule that sign-off lacks (ODB-0421). Taps and placement
were therefore not judged. Timing after the clock tree, hold, and the crossing check were not run.
