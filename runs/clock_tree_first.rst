First clock trees
=================

These runs built the clock tree on the placed database, first of the RTL with 8,228 flip-flops (47,781
cells) and then of the RTL with 8,226 flip-flops (47,064 cells) that reached the final layout. Each macro
must be clocked about 0.4 ns ahead of the registers that take its read data, and every buffer of the tree
drives at most 8 pins. The tools' own lines behind this record are in ``tools/layout_routing.log``.

Macro clock pins in the tree
----------------------------

The first tree took the 20 macro clock pins as sinks beside the registers. Its latency spread from 1.16 to
2.01 ns, a skew of 849 ps, and the macros came out anywhere between 1.08 and 1.70 ns, so none of them was
held to a fixed lead. The clock tree stage now takes the macro clock pins off their nets before the tree is
built and gives each macro a branch of its own afterwards. The tree of the registers alone came to 1.72 to
1.80 ns, with 74 ps of skew.

Branches from the clock gates
-----------------------------

A branch starts on the net that fed the macro, which is a clock gate's output for ten macros and
``clk_core`` for T. It is a chain of buffers laid along the way to the macro's pin edge, and it is tuned at
the slow corner until its arrival lies within 50 ps of the mean arrival at the capture registers less
0.4 ns. The chain is built from the same buffer family as the tree, so that it scales with the tree over
the corners.

In the first try the registers lay only about 0.55 ns below their gate, while a branch of 700 to 1,000 um
to E0, E1 or H took 0.8 ns even with the strongest buffers. Those three macros came out 0.17 to 0.20 ns
after their capture registers. The stage now puts a short chain of buffers between each gate that clocks
macros and its registers before the tree is built. The tree builder counts that chain as part of the gated
branch and balances it against the free and ring branches. Three buffers still left E0 at 0.34 ns ahead.
Four buffers brought every macro within the tolerance.

.. list-table::
   :header-rows: 1

   * - Run
     - Register latency (ns)
     - Register skew (ps)
     - Macro lead at placement (ns)
   * - Macro clock pins in the tree
     - 1.16 to 2.01
     - 849
     - not held
   * - Branches from the gates, no delay behind them
     - 1.72 to 1.80
     - 74
     - -0.20 to 0.48
   * - Three buffers behind each gate of macros
     - 2.04 to 2.13
     - 89
     - 0.34 to 0.45
   * - Four buffers, RTL of the final layout
     - 2.12 to 2.24
     - 125
     - 0.39 to 0.45

The branch of T runs from the clock pin in the middle of the south edge across the input band and needs
13 buffers to reach its target, because ``clk_core`` has no delay of its own ahead of the tree.

After routing
-------------

The branches are tuned on placement estimates. On the extracted final layout the leads at the slow corner
spread wider, from 0.31 ns (T) to 0.61 ns (P), and at the fast corner they shrink with every delay to
0.11 to 0.23 ns. The read paths of all eleven macros met setup at the slow corner with the smaller leads.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - S (``u_detector.u_state``)
     - 0.447
     - 0.179
   * - T (``u_detector.u_thr``)
     - 0.309
     - 0.107
   * - E0, E1
     - 0.534, 0.446
     - 0.188, 0.184
   * - D0, D1, D2
     - 0.464, 0.435, 0.383
     - 0.192, 0.176, 0.161
   * - H
     - 0.460
     - 0.193
   * - F0, F1
     - 0.407, 0.465
     - 0.175, 0.197
   * - P
     - 0.609
     - 0.233

Sign-off's clock checks on the final layout passed in both modes: a tree at all 8,246 clock pins, port
registers within 0.247 ns of the mean arrival, and a largest clock-pin slew of 71 ps at the typical
corner. No clock in this design has so few registers that the tree builder leaves it without a tree. The
stage buffers such a net when one appears.

Open and unchecked
------------------

The leads are not tuned again after routing, so T and P stand 0.09 and 0.21 ns from the intended 0.4 ns.
The macro clock pins' own slew is held by the chain's last stage and was not reported separately.
