First routed layouts
====================

These runs took the clock tree database through global route, antenna and timing repair, detailed
routing, a repair on extracted wires, fill and the GDS merge. They used the RTL with 47,039 cells and then
the RTL with 47,064 cells (8,226 flip-flops) that reached the final layout. Every run used 8 threads. Two
runs of the final layout from the same netlist, in separate build folders, gave byte-identical DEF and
netlist files. The tools' own lines behind this record are in ``tools/layout_routing.log``.

Global route
------------

Signals route on Metal1 to Metal5, and the global router keeps 65 % of Metal2, 50 % of Metal3 and 15 % of
Metal4 and Metal5 in reserve for detailed routing. A first run also cut Metal1 by 80 % and let the router
lay wires off the tracks on the upper layers. It left 2,184 gcell edges above the reserved capacity, and
15.9 % of the detailed wiring came out off the tracks. Without the Metal1 cut and with every route kept to
the tracks, 1,165 edges stayed above the reserved capacity, all of them with free tracks.

The congestion map put most of that excess in the gap of about 130 um between E0 and P, where every route
between the band above P and the rest of the block has to pass on Metal2 and Metal4, and at the east end of
the input band, between D0 and H. Soft placement blockages over both gaps beside P keep cells out of them.
In the window over the west gap the excess fell from 790 to 552 tracks, and over the die from 1,882 to
1,769. Both gaps remain the most crowded places, since the floorplan leaves them as the only way past P.

The global route stage stops when an edge has more wires than free tracks, so that detailed routing never
starts on overflow. It routes once before the antenna and timing repairs and again afterwards, and both
routes are judged.

Views read by sign-off
----------------------

Sign-off reads the DEF with the flow platform's technology and cell LEFs. The grid had been built with the
kit's own technology LEF, whose generated via rule for TopVia1 has another name, so a DEF reader with the
platform's views stopped at the grid's vias. The flow now reads the platform's views from the floorplan on,
and the GDS merge takes the same files from the final stage.

Ports
-----

Sign-off's electrical check on the first complete layout failed on four ports that met logic with no
buffer between: ``ddc_valid``, ``egress_tdata[54]``, ``rst_core_n`` and ``rst_ring_n``. A first fix gave every port that is not a clock a
kept buffer at its pin, 430 in all. The pins of ``agg_in`` lie on the east edge over H, so their 144 buffers
were legalized around H's corner, and global routing stopped with 6 gcell edges short of tracks and up to
134 % of capacity near (1713.6, 216.0) um. The stage now gives a kept buffer only to a port that meets
logic or a repair buffer, 87 ports on the final RTL, and lets the repair place it. The bus ports meet
their flip-flops directly and get none.

Repair on extracted wires
-------------------------

The first complete layout met timing on global-route estimates, but its extracted timing missed hold at
the fast corner by 55 ps, from ``u_regs.threshold_write_data[6]`` into T's ``A_DIN[6]``, and kept only
84 ps of setup at the slow corner. A stage between detailed routing and fill now extracts the routed
wires, scales them to each corner, repairs setup with a margin of 0.1 ns and hold with the same margin in
both modes at both corners, and routes the touched nets again.

The sign-off netlist reader refused the first final netlist, because the buffers behind the clock gates
had the same names as their nets. They are now named apart (``u_fft_gate_delay_0`` drives
``u_fft_gate_delayed_0``).

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Edges above the reserve
     - Router violations
   * - Global route, before repair
     - -0.066
     - -0.119
     - 853
     - 
   * - Global route, after repair
     - -0.039
     - 0.018
     - 874
     - 
   * - Detailed route, extracted
     - 0.120
     - -0.053
     - 
     - 0
   * - Repaired on extracted wires
     - 0.117
     - 0.134
     - 
     - 0
   * - Sign-off, both modes
     - 0.490
     - 0.113
     - 
     - 0

Every edge had free tracks in both global routes. The antenna repair placed 169 diodes after global
routing, and detailed routing cured the rest with 178 jumpers and 12 more diodes. Fill cells alone fill the
rows, since the kit's decap cells break its Metal1 spacing rule. The merged GDS has 687 cells under
``ifc`` and nothing on TopMetal2.

The layout has 59,018 placed cells and 997,976 um\ :sup:`2` of standard cells without fill, 54 % of the
core outside the macros. The tree and the macro branches take 1,440 cells, hold repair 2,490 cells and
25,900 um\ :sup:`2`, and the port buffers 87. Most hold cells stand on short register-to-register paths
at the fast corner, because the margin of 0.1 ns that the macro inputs need applies to every endpoint.

These sign-off checks passed on the final DEF: slack, clocks and electrical in both modes at the slow,
typical and fast corners, and placement, macros, grid, routing and antenna. Among them:

::

   pass setup/func/slow_1p08V_125C: 0.49015 ns (at least 0), u_fft.u_rotator4.out_data[17]$_DFF_P_/Q to u_fft.u_delay5.words[0][26]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C: 0.11254 ns (at least 0), u_spans.u_scan.kept_length[97]$_DFFE_PP_/Q to u_spans.u_scan.kept_length[87]$_DFFE_PP_/SCD
   pass port_skew/func/slow_1p08V_125C/clk_core: 0.22725 ns (at most 0.5), u_egress.read_enable$_DFF_PP0_/CLK at 2.47, mean 2.243; 0 of 423 port registers over
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass rules 0 violations
   pass nets 0 nets break an antenna rule

The worst setup paths run from the twiddle rotators of FFT stages 4 and 6 into the stage 5 delay line and
the rotators' rounding registers. The worst one spends 4.7 ns in a carry chain after the rotator's output
register and then 1.1 ns in a single NAND3 of the smallest size driving about 96 fF of wire to
``u_fft.u_delay5.words[0][26]``. The repair on extracted wires stops once the margin of 0.1 ns is met, so
it left that gate as it was. The
worst hold endpoints are scan inputs of neighbouring registers in the span extractor at the fast corner.
The flow's own extracted timing reads setup 0.37 ns worse than sign-off's on the same layout, so its
figures are on the safe side.

Open and unchecked
------------------

The kit's DRC and LVS decks were not run on the GDS. The static drop of 0.85 % is the flow's estimate at
the slow corner with default activity, fed at every TopMetal1 supply pin. The hold margin is not limited
to the macro inputs, which costs about 2,000 cells that a per-endpoint margin would save.
