First sign-off
==============

The first whole run of the sign-off command read the routed layout of the RTL at commit ``029ee2e`` with the flow of commit ``3e815d8``. It passed 27 checks and failed two: crossings and DRC. LVS, equivalence with the synthesized netlist and with the RTL, gate-level simulation from random starts, timing in both modes at every corner, the grid, IR drop and routing all passed.

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 175 s
           fail unlisted/func: 1772 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
           u_core_reset_sync.stage2 (clk_core), rst_ring_n (asynchronous) to u_ring_reset_sync.stage2 (clk_ring),
           u_regs.acknowledge_toggle (clk_core) to u_ring.u_acknowledge_sync.stage1 (clk_ring) and 7 more.
   FAIL  drc          3 of 4 items passed, 1681 s
           fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than
           0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (681.92, 853.26) in ifc
   SIGNOFF FAIL ifc (not signed off): 27 passed; failed: crossings, drc

Crossings
---------

The configuration listed no crossing at all. The command found exactly the structures of the specification: the request and acknowledge toggles and the core's ready level through two-stage synchronizers, the held request and response words, and the two reset pins into their synchronizers. They are now listed by scheme, with the resets as ``other`` in the shift mode, where ``test_mode`` bypasses the synchronizers.

DRC
---

The one marker lies 0.1 um above the top edge of F0, whose pins face up. The router had run a Metal1 jog along that edge at its own spacing of 0.2 um from the macro's obstruction, but the macro's drawn Metal1 there is wider than 0.15 um, which raises the spacing to 0.22 um (M1.e). The macro's abstract does not show the width, so the router could not know. The floorplan now blocks Metal1 in a band of 0.5 um above and below every macro. The rails run parallel to those edges and lie outside the bands.

A first attempt cut the rows a micron short of every macro instead. Its detailed routing stopped on a pin of F0 (``A_BIST_DIN[3]``) with no access point (DRT-0073), and the attempt was dropped without a closer look at the cause.

Figures
-------

================================ ============
Figure                           Value
================================ ============
setup slack, func, slow corner   0.490 ns
hold slack, fast corner          0.128 ns
setup slack, shift, slow corner  1.893 ns
clock slew at typical            71 ps
port skew                        0.230 ns
placed cells                     59,018
power, workload                  37.6 mW
static IR drop                   0.034%
router violations                0
DRC markers                      1 (M1.e)
mutants caught                   86.7% of all, 100% of control
lines and branches covered       99.9%, 99.6%
================================ ============

The IR figure feeds each rail over all of its TopMetal1 pins, as the command does by default. It says little about the chip's grid, which feeds the straps only where its TopMetal2 straps cross them.

The kit's extra DRC rules ran in this run and found nothing. Later runs leave them out, as a release does above 10,000 cells, because they run on one core for about half an hour here.
