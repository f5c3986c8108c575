Static IR drop, flow against sign-off
=====================================

On the layouts of the release build (commit ``4c881cf``) the flow's own static drop report read 0.90 % for the
base revision and 2.34 % for the final revision, while sign-off read 0.035 % and 0.045 % on the same layouts.
Both pass the 3 % limit, but the flow's figure could not be compared with sign-off's, and it more than doubled
for 1.6 % more cells. The analyses below ran on those layouts at two threads. Sign-off was not run again, and
its figures are those of the release run.

.. code-block:: text

   static drop at 1.08 V, default activity, placement parasitics, fed at the TopMetal1 supply pins
   VDD worst drop 9.74 mV (0.90 %) at _076822_/VDD at 1727.4170 1031.7750
   VSS worst drop 9.20 mV (0.85 %) at u_fft.u_rotator4.rounded_re\[6\]$_DFF_P_/VSS at 1698.6630 1043.5820

Cause
-----

Two inputs of the flow's analysis were wrong, the layer resistances and the activity. The feed points, the
supply voltage and the macro supply pins were not the cause.

The database held the wrong resistances. ``set_layer_rc`` writes the estimator's per-length wire values into
the technology layers, and every database from global placement on carries them. The grid analysis takes its
resistances from those layers, so it saw Metal1 at 1.367 ohm per square against the kit's 0.135, Metal2 to
Metal5 at 1.2 to 4.9 times the kit's value, and every via above the contacts at a tenth of the kit's. Sign-off
puts the kit's values back before it solves. Because the standard cells are fed through Metal1 rails between
via stacks 50.4 um apart, the rails carry most of the drop.

The activity was far too high in a few places. The flow propagated the default input activity of 0.1
transitions per cycle, and propagation adds the input rates at every XOR gate. In the twiddle multipliers of
the FFT rotators this gave up to 94 transitions per cycle (the output of ``_077110_`` in stage 4), and 48 at
the D pin of ``u_fft.u_rotator4.rounded_re[5]``, where the workload measures 0.09 and 0.12. The block drew 133
mW at the slow corner against the workload's 37.7 mW at typical. The 738 cells in a box of 120 by 60 um round
the base revision's worst place drew 4.44 mW against 0.055 mW in the workload. The final revision's synthesis
gave its rotators more such nets (103,087 pins above 0.5 transitions per cycle, against 64,668 in the base),
so its power at the default activity rose to 219 mW while the workload's rose from 37.7 to 38.3 mW. That moved
the worst place to the stage 6 rotator and doubled the figure. The worst place lies in the FFT, not in the
parity logic, and the grid is the same in both revisions.

The feed points hardly matter, because the TopMetal1 straps carry little of the drop. Feeding every TopMetal1
pin, bumps on a 140 um pitch (the analysis' default) or sign-off's 624 VDD and 637 VSS points gave 9.74, 9.74
and 9.81 mV on the base revision, and 0.549, 0.549 and 0.568 mV with the kit's resistances and the workload's
activity. The flow solves at 1.08 V and the slow corner, sign-off at 1.2 V and the typical corner. With the
settings below the percentage is the same at both (0.043 % base, 0.045 % final). The eleven macros' supply
pins are joined and fed alike in both analyses, and the largest drop at one was 0.064 mV before the change.

The steps on the base revision, worst VDD and VSS drop:

============================================================== =============== ===============
Analysis                                                       VDD             VSS
============================================================== =============== ===============
flow before: default activity, database resistances, bumps     9.74 mV         9.20 mV
the kit's resistances                                          4.07 mV         4.30 mV
the kit's resistances, sign-off's feeds                        4.11 mV         4.36 mV
workload activity, typical corner, extracted, sign-off's feeds 1.88 mV         2.11 mV
the same with the kit's resistances                            0.568 mV        0.435 mV
sign-off                                                       0.419 mV        0.408 mV
============================================================== =============== ===============

The workload rows read the activity of the release sign-off run and are a check of the analysis only. At the
same feeds and activity the flow's analysis reads 1.36 and 1.07 times sign-off on the base revision, and 0.597
and 0.479 mV against 0.534 and 0.406 mV (1.12 and 1.18 times) on the final revision.

Fix
---

``flow/report_drop.tcl`` now puts the technology LEF's sheet and cut resistances back into the layers before
it solves, and stops when a routing or cut layer has none. It holds every propagated net above 0.5 transitions
per cycle of the fastest clock (the rate of random data) at that rate, clock nets excepted. It feeds each rail
at the points of ``signoff/ifc_sources.toml``, which sign-off also reads, and stops when a point lies on none
of the rail's pins. Its report gives the power and the layer of the worst pin. ``flow/flow.mk`` adds the
technology LEF and the feed points to the report's inputs. Each new check was run once on a bad input and
stopped the report: a LEF without Metal3's resistance, a point moved 7 um off its strap, a point on Metal5, a
file without VSS points, and a limit of 0.01 %.

.. code-block:: text

   static drop at 1.08 V and 50.5 mW, default activity held to 0.5 per cycle on 64668 pins, placement parasitics, the kit's resistances, fed at 624 VDD and 637 VSS points where TopMetal2 crosses
   VDD worst drop 0.464 mV (0.043 %) at hold12209/VDD on Metal1 at 2.1160 102.3750
   VSS worst drop 0.369 mV (0.034 %) at port_buffer11552/VSS on Metal1 at 948.8440 1284.8230

=========================== ================= ================= ================= =================
Analysis                    Base VDD          Base VSS          Final VDD         Final VSS
=========================== ================= ================= ================= =================
flow before                 9.74 mV, 0.90 %   9.20 mV, 0.85 %   18.91 mV, 1.75 %  25.24 mV, 2.34 %
flow after                  0.464 mV, 0.043 % 0.369 mV, 0.034 % 0.486 mV, 0.045 % 0.441 mV, 0.041 %
sign-off                    0.419 mV, 0.035 % 0.408 mV, 0.034 % 0.534 mV, 0.045 % 0.406 mV, 0.034 %
=========================== ================= ================= ================= =================

The flow's power is 133 and 219 mW before, 50.5 and 61.5 mW after, and the workload's 37.7 and 38.3 mW. The
worst rail reads 1.23 times sign-off on the base revision and 1.01 times on the final revision, against 26 and
53 times before.

Worst places
------------

Before the change, the base revision's worst drop lay on the VDD Metal1 rail at y = 1031.94 um, midway between
the via stacks of the VDD TopMetal1 straps at x = 1701.0 and 1751.4 um, among the stage 4 rotator's cells just
below the halo of E1. The final revision's lay on the VSS Metal1 rail at y = 514.08 um, midway between the VSS
straps at x = 1474.2 and 1524.6 um, among the stage 6 rotator's cells (7.29 mW at the default activity, 0.064
mW in the workload). Neither place is weak at real power, and sign-off reads 0.027 mV at the base revision's.

After the change, the worst VDD drop of both revisions lies where sign-off finds it, on the VDD Metal1 rails
at the west edge beside the second bus stage (y = 102.06 um in the base, 124.74 um in the final revision,
sign-off 117.18 and 64.26 um). These rails run 36 um from the edge to their first via stack, under the VDD
strap at x = 35.8 to 39.8 um, while the first VSS strap lies at 10.6 to 14.6 um. The VSS worst places differ
from sign-off's but are of the same size: the north edge rail among the egress port buffers in the base, a
register of the stage 4 delay in channel ES in the final revision, and the bus corridor in sign-off.

The west edge is the grid's weakest place, at 0.04 % against 3 %, so no grid change is proposed. Moving the
first VDD strap closer to the edge would move the block's supply pins, which the integration notes publish.

Open and unchecked
------------------

The flow's report does not use the workload's power. It could read a SAIF file from a gate-level run of the
bench's workload on the final netlist. That run takes about seven minutes a revision, judging by sign-off's
activity step in the release run, and would make the testbench and the simulator inputs of the layout flow
while giving nothing at placement. A figure of the whole block's power would scale the total but not its
distribution, which sets the drop. Neither was done, because the held activity already reads within 1.25 times
sign-off.

At placement the report now reads 0.122 % (base) and 0.213 % (final), at clock gates near x = 830 um that
drive whole clock nets before the tree is built. The figures above came from the script run outside make at
two threads, and ``make place final`` at eight threads gave the same base revision figures. The feed points are checked against the pins but not regenerated by the flow.
Current density, the chip's real TopMetal2 grid and a full sign-off run with the changed flow were not
checked.

Release 1.1
-----------

On the layouts of release 1.1 (the clean build of ``c7618fc``) the flow's final drop report read 0.085 % for the
base revision. That is twice the 0.043 % of release 1.0 (the clean build of ``e500483``) and 2.4 times sign-off's
0.035 % on the same layout. The report script, the grid, the technology LEF and the feed points did not change
between the releases, and both analyses wrote identical source files and restored the same resistances.

.. code-block:: text

   static drop at 1.08 V and 45.7 mW, default activity held to 0.5 per cycle on 69692 pins, placement parasitics, the kit's resistances, fed at 624 VDD and 637 VSS points where TopMetal2 crosses
   VDD worst drop 0.920 mV (0.085 %) at load_slew34813/VDD on Metal1 at 719.5910 828.0970
   VSS worst drop 0.897 mV (0.083 %) at load_slew34774/VSS on Metal1 at 737.4560 824.3450

Buffers of the frame write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst place is new. It lies on the VDD Metal1 rail at y = 827.82 um, midway between the VDD straps at
x = 693.0 and 743.4 um, just east of the halo of F0. The cells there buffer the packer's frame write data
(``u_packer.frame_write_data``, 32 bits), which runs from its registers to F0 and F1. Release 1.1's
placement keeps no buffers of its own, and the repair after it gives each bit a branch buffer where its route
splits towards F0's pins and towards F1. Of the bus's 141 buffers, 46 stand in one box of 45 by
27 um (x = 705 to 750 um, y = 808 to 835 um) and draw 0.247 mW in the flow's analysis. In release 1.0 the
placement's own buffers served these nets, and no such box held more than 8 of them (0.029 mW). All cells round
the release 1.1 worst place drew 0.023 mW in release 1.0.

The flow holds the bus at the random-data rate of 0.5 transitions per cycle. The workload toggles it 0.123 times
per cycle, because the datapath clock gates are open for 27.7 % of the run, which is 0.44 per cycle while they
are open. Sign-off's power check gives the same buffers a third of the flow's power, and its drop at that place
is 0.23 mV. The flow's figure is therefore close to what continuous operation would give, and the gap to sign-off
comes from the workload's duty. With the bus's 32 registers and its buffers at the workload's rates, the flow
reads 0.042 % at the west edge, as in release 1.0.

Nothing else moved the figure. The flow's power fell from 50.5 to 45.7 mW, with the flip-flops down from 25.2 to
17.0 mW and the logic up from 9.5 to 12.4 mW. Gated clock nets are not taken as free-running. The limit's clock
exception tests ``is_clock``, which is set on the clock pins of registers, clock gates and macros and not on the
tree between them, so a gate's output and the buffers behind it are held at 0.5 per cycle like data. The six
unit gates' trees therefore run at 0.5 per cycle in both releases (0.554 in the workload). The 1,017 gates from
synthesis pass 0.070 per cycle on average (0.028 in the workload), and 30 of them are held at 0.5. The ungated
tree keeps its 2 transitions per cycle.

Each flow row below ran on the final database of the release 1.1 build of ``c7618fc`` or the release 1.0 build of
``e500483``, as the row names it, and each sign-off row is that build's release run.

================================================================= ================= =================
Analysis                                                          VDD               VSS
================================================================= ================= =================
flow, release 1.0                                                 0.464 mV, 0.043 % 0.369 mV, 0.034 %
flow, release 1.1                                                 0.920 mV, 0.085 % 0.897 mV, 0.083 %
flow, release 1.1, frame write data at the workload's rates       0.458 mV, 0.042 % 0.388 mV, 0.036 %
flow, release 1.1, every pin at the workload's rates              0.505 mV, 0.047 % 0.340 mV, 0.031 %
flow, release 1.0, every pin at the workload's rates              0.473 mV, 0.044 % 0.374 mV, 0.035 %
flow, release 1.1, gated clock nets excepted                      0.923 mV, 0.085 % 0.902 mV, 0.084 %
flow, release 1.0, gated clock nets excepted                      0.643 mV, 0.060 % 0.521 mV, 0.048 %
sign-off, release 1.1                                             0.422 mV, 0.035 % 0.364 mV, 0.030 %
sign-off, release 1.0                                             0.419 mV, 0.035 % 0.408 mV, 0.034 %
================================================================= ================= =================

Report unchanged
~~~~~~~~~~~~~~~~

The report was not changed. Excepting every pin with a clock arrival (``get_property $pin clocks``) instead of
the clock pins alone lets the unit gates' trees keep their propagated rate of 1.73 transitions per cycle (2.09 in
release 1.0). That leaves release 1.1 at 0.085 %, raises release 1.0 to 0.060 % with its worst place in the
centre strip, and lifts the flow's power to 73.1 and 99.7 mW, mostly in SRAMs and flip-flops clocked at the full
rate. It would move the figure that agreed with sign-off and leave the one in question, so the activity limit
stays as it is. The statement under Fix above that clock nets are excepted holds for the ungated tree only. The
branch buffers are not moved either, because 0.085 % lies far below the 3 % limit.

Not checked
~~~~~~~~~~~

Sign-off was not run again, and its figures are those of the release runs of both builds. The flow's figures
came from the report script run by the router on each build's final database at two threads, outside make. The
workload rows read the activity of each build's sign-off run and are a check of the analysis only. OpenROAD
reading the final DEF with the LEFs gave other figures (0.183 % at the same place for release 1.1, and 0.360 % on
a filler at the west edge for release 1.0, at 52.7 and 59.1 mW), and the difference was not looked into. At
placement the report reads 0.219 % in release 1.1 and 0.122 % in release 1.0, at the unit clock gates near
x = 830 um, which drive whole clock nets before the tree is built. That rise was not looked into either. The final
revision was not analysed, and no analysis used a workload with the datapath enabled throughout.
