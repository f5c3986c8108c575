Power of release 1.1
====================

Release 1.1 brings the workload power of both revisions 15% below release 1.0, in the same outline and pins. Every figure below is sign-off's power check (typical corner, extracted wires, the activity of the testbench's workload run on the final netlist), read by unit and by kind of cell from its instance report.

The workload
------------

The workload run lasts 95,763 core cycles. It carries 46 frames and 528 ring accesses, and the datapath clock gates are open for 27.7% of it (``u_fft_gate`` output at 6.81e7 transitions a second against 2.46e8 on ``clk_core``). What is clocked in every cycle therefore weighs about three times as much as the datapath: the aggregation stages, the registers, the ring node, the threshold access path and the clock tree's trunk. In release 1.0 the flip-flops drew half of the power, and most of them outside the FFT held their value.

Synthesis gates nothing under the functional constraints
---------------------------------------------------------

Synthesis can put a clock gate before every register bank that is written through an enable. With the functional constraints it gated none, and counted 881 register bits whose enable it read as late or untimed (log excerpt ``synthesis_gating.log`` with the tool notes).

Each unit synthesized alone got its gates. The cause is the reset: every register's asynchronous reset passes the reset synchronizers' test bypass, whose select ``test_mode`` is held by case analysis and whose pin path is bounded by ``set_max_delay``, and synthesis gates no register whose reset it reads as untimed. Either one alone kept every gate out. The synthesis constraints (``constraints/synth.sdc``) are now the functional ones with ``test_mode`` and the reset pins timed as inputs, and the clock mux's test arc cut instead. Layout and sign-off keep the functional constraints. The stitching of the chains joins each new gate's test enable to ``scan_en``.

The same run moved synthesis and every layout stage to the cell Liberty that sign-off reads (run record Timing against sign-off). Synthesis then gave 502 gates for 2,326 bits, and 42,776 cells against 47,064, because a gated bank needs no multiplexer to hold its value. The span extractor fell from 1.77 to 0.55 mW. Power fell to 35.03 mW.

Buffers kept by the timing-driven placement
-------------------------------------------

The timing-driven global placement kept the buffers of its own repair passes: 4,708 cells named ``rebuffer``, mostly single buffers and inverters, which drew 1.7 mW. The placement now keeps none (``-keep_resize_below_overflow 0``) and the repairs after it add what timing needs. The layout then had 1,337 of them, setup slack rose from 0.202 to 0.498 ns in the flow's final report, and power fell by 0.6 mW to 34.43 mW.

Sign-off then failed one electrical item::

   fail port_buffers: 64 ports meet logic with no buffer or pad between: agg_in[101], agg_in[104], agg_in[106],
   agg_in[109], agg_in[110] and 59 more

The port buffer step had left out ports that meet only registers, since the aggregation bus meets its first stage directly. Until then a hold or repair buffer had stood between each such pin and its flip-flop, and with less repair 64 of them had none. Every port that meets a register or logic now gets a kept buffer, placed beside the cells that it serves, because the bus pins lie over the macro columns where 144 buffers had crowded the routes before (run record First routed layouts). That is 430 buffers, which draw 0.58 mW with the bus toggling in every cycle.

Registers that move data in every cycle
---------------------------------------

Two structures loaded in every cycle and were changed after a design review (Design review, Power change of release 1.1). The FFT's flip-flop delay lines of stages 4 to 6 (1,792 flip-flops, 4.5 mW in release 1.0) shifted every word in every cycle. They are now circular buffers with one enable a word, read through the one-hot enables. The detector's map being filled shifted its 511 bits in every cycle, and is now written 16 bits at a time. Synthesis then gave 1,017 gates for 4,617 bits and 45,072 cells. The combinational read holds in layout. The worst setup paths at the slow corner stay in the twiddle rotators (0.310 ns), and no delay-line read is among sign-off's reported paths. The FFT fell from 14.62 to 11.41 mW and the detector from 2.30 to 1.72 mW.

Scan chain ends
---------------

The final revision's first sign-off of this layout failed the crossing check on one path::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset_sync.stage2 (clk_ring) to
   scan_out[2] (clk_core)

Chain 2 ended on the ring's reset synchronizer, whose second stage then drove ``scan_out[2]``, an output that the functional constraints time against ``clk_core``. The chains are ordered by place, and the new netlist had moved the end of that chain. The stitching now ends every chain on a flip-flop of the core clock. Where a chain would end on a ring flip-flop, its last plain core flip-flop moves to its end, so that no synchronizer pair is split. The base revision's chains already ended on core flip-flops and stay as they were. The final revision's layout with the moved flip-flop passed sign-off (30 checks) at 31.48 mW, with the project's own checks.

Figures
-------

Columns are release 1.0 (clean build of ``e500483``), the clock gating from synthesis with the platform's cell Liberty (power check alone), the placement without its own buffers (whole sign-off, failed on the port buffers), and release 1.1. Power is in mW.

.. list-table:: Base revision by kind of cell
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Clock gating
     - Placement buffers
     - Release 1.1
   * - Flip-flops
     - 18.66
     - 15.92
     - 16.41
     - 12.07
   * - SRAMs
     - 7.53
     - 7.53
     - 7.53
     - 7.53
   * - Clock-tree buffers
     - 5.94
     - 5.74
     - 5.53
     - 5.28
   * - Clock gates
     - 0.02
     - 0.30
     - 0.30
     - 0.64
   * - Repair, port and scan buffers
     - 2.05
     - 1.97
     - 1.21
     - 2.58
   * - Hold buffers
     - 0.79
     - 0.85
     - 0.65
     - 0.52
   * - Logic
     - 2.68
     - 2.73
     - 2.80
     - 2.86
   * - Total
     - 37.67
     - 35.03
     - 34.43
     - 31.47

.. list-table:: Base revision, flip-flops and SRAMs of each unit
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Clock gating
     - Placement buffers
     - Release 1.1
   * - FFT
     - 14.87
     - 14.61
     - 14.62
     - 11.41
   * - Detector
     - 2.93
     - 2.30
     - 2.30
     - 1.72
   * - Aggregation stages
     - 2.76
     - 2.81
     - 3.26
     - 2.71
   * - Span extractor
     - 1.77
     - 0.55
     - 0.55
     - 0.57
   * - Packer
     - 1.21
     - 0.82
     - 0.83
     - 0.83
   * - Framer
     - 0.98
     - 0.76
     - 0.76
     - 0.75
   * - Egress FIFO
     - 0.89
     - 0.81
     - 0.82
     - 0.82
   * - Registers
     - 0.62
     - 0.62
     - 0.62
     - 0.62
   * - Ring node
     - 0.18
     - 0.18
     - 0.18
     - 0.18

The aggregation stages rose in the third column because their flip-flops drove the bus wires that the kept buffers had driven before. The clock gates that synthesis adds stand at the top level of the netlist and are counted under their kind only.

.. list-table:: Final revision by kind of cell
   :header-rows: 1

   * - Kind
     - Release 1.0
     - Release 1.1
   * - Flip-flops
     - 18.83
     - 12.07
   * - SRAMs
     - 7.51
     - 7.51
   * - Clock-tree buffers
     - 6.32
     - 5.01
   * - Clock gates
     - 0.02
     - 0.64
   * - Repair, port and scan buffers
     - 2.04
     - 2.65
   * - Hold buffers
     - 0.81
     - 0.72
   * - Logic
     - 2.78
     - 2.88
   * - Total
     - 38.30
     - 31.48

The final revision's release 1.1 column is its layout with the chains ending on core flip-flops. Its units follow the base revision's: the FFT fell from 14.93 to 11.32 mW, the detector from 2.90 to 1.72 mW and the span extractor from 1.76 to 0.55 mW.

What limits further saving
--------------------------

About 12 mW of release 1.1 is clocked or accessed whenever the FFT runs or in every cycle, and no change inside the block's function removes it. The three SRAM delay lines D0 to D2 are written and read in every cycle of the FFT's clock (6.2 mW). The aggregation stages must load in every cycle (2.7 mW), as must the clock tree's trunk and the leaves of the registers that are never gated (about 1.2 mW). The registers' banks (0.62 mW) keep their enable multiplexers, because their writes come across the ring crossing under ``set_max_delay``. The FFT's pipeline registers load a new sample in every cycle. The 1,017 gates draw 0.64 mW, as synthesis gives most banks a gate for every four or five registers.
