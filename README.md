# IF spectral-occupancy compressor (`ifc`)

The block is the sending half of a satellite gateway's spectrum link. It transforms overlapping 512-sample windows of 16-bit complex samples from the DDC, decides for every bin whether the band is occupied, and sends only the occupied runs of bins as block-scaled 12-bit I/Q in VITA 49.2 packets over a 64-bit AXI4-Stream port. A byte-wide register ring configures it, and the neighbouring channel's 144-bit aggregation bus passes through two register stages. It is one flat level in IHP SG13G2 at 122.88 MHz with eleven SRAM macros, and a speed grade of the same block runs at 138.24 MHz in the same outline.

![Final layout of the base revision](runs/ifc_layout.png)

The base revision's final layout from the release 1.6 build, drawn by `make readme-pictures` with signal routing and fill hidden except for the aggregation bus. The bus enters on the east edge over H, is registered at the centre and again by the west edge, and runs in the Metal5 corridor that the grid leaves free of straps. The global route's congestion over the same floorplan is in [runs/ifc_congestion.png](runs/ifc_congestion.png), the map of the spare cells in [runs/ifc_spares.png](runs/ifc_spares.png), and a 60 x 40 um window of the Metal2 fill around a clock buffer in [runs/ifc_fill.png](runs/ifc_fill.png).

## Targets and results

Figures are from the sign-off runs of release 1.6, all five configurations built from one clean checkout by one `make release` (commit `b046752`, run record [Release 1.6](runs/release_1_6.rst)): the base revision, the final revision with parity enabled in every frame of the workload, its metal changes 1 and 2, and the compact derivative. Their cells and wiring are those of release 1.5, now with metal fill. The two rows of the typical corner with fill and the signal nets' current density with the filled capacitance come from the flow's typical-corner reports and the current density check of commit `e7105e2`, run after the release on copies of that build's final stages and sign-off outputs (run record [Fill](runs/fill.rst), After release 1.6). The speed grade column comes from the grade's trial 2 layout at commit `5fed595`: its sign-off run, current density check and own checks (`make fast-signoff`), its density run (`make density-ifc_fast`) and `make density-figures` (run record [Speed grade](runs/speed_grade.rst)). The grade is not released.

| Target | Limit | Base revision | Final revision | Metal change 1 | Metal change 2 | Compact derivative | Speed grade (not released) |
|---|---|---|---|---|---|---|---|
| Clock, `func`, without fill (sign-off) | 8.138 ns (122.88 MHz); 7.233 ns (138.24 MHz) in the speed grade | setup slack +0.176 ns | +0.212 ns | +0.212 ns | +0.212 ns | +0.185 ns | +0.163 ns |
| Clock, `func`, with fill as ground wiring (flow's report, own check `fill-timing`) | 8.138 ns; 7.233 ns in the speed grade | setup slack +0.064 ns | +0.143 ns | +0.143 ns | +0.143 ns | +0.030 ns | +0.038 ns |
| Clock, `shift`, without fill (sign-off) | 50 ns | setup slack +1.450 ns | +1.341 ns | +1.343 ns | +1.342 ns | +1.517 ns | +1.582 ns |
| Clock, `shift`, with fill (flow's report) | 50 ns | setup slack +1.164 ns | +1.062 ns | +1.063 ns | +1.063 ns | +1.224 ns | +1.373 ns |
| Hold, both modes, fast corner, without fill (sign-off) | 0 ns | +0.117 ns | +0.127 ns | +0.127 ns | +0.127 ns | +0.136 ns | +0.122 ns |
| Hold, both modes, fast corner, with fill (flow's report) | 0 ns | +0.110 ns | +0.128 ns | +0.128 ns | +0.112 ns | +0.131 ns | +0.106 ns |
| Setup (`func`) and hold (both modes), typical corner, without fill (sign-off) | 0 ns | +2.675 ns, +0.207 ns | +2.227 ns, +0.229 ns | +2.227 ns, +0.229 ns | +2.227 ns, +0.229 ns | +2.499 ns, +0.233 ns | +2.056 ns, +0.220 ns |
| Setup (`func`) and hold (both modes), typical corner, with fill (flow's report, own check `fill-timing`, after the release) | 0 ns | +2.571 ns, +0.212 ns | +2.119 ns, +0.195 ns | +2.119 ns, +0.195 ns | +2.119 ns, +0.182 ns | +2.360 ns, +0.229 ns | +1.968 ns, +0.223 ns |
| Kit's density rules, density run of the filled GDS | every rule but TM2.c, the global TopMetal2 minimum, which the chip owns | TM2.c alone fails (`signoff/pending`) | the same | the same | the same | the same | TM2.c alone fails (`signoff/pending`) |
| Metal1 density, global and least 800 um window | at least 35%, 25% | 40.89%, 39.22% | 40.81%, 39.52% | 40.81%, 39.52% | 40.81%, 39.52% | 40.29%, 39.49% | 40.44%, 39.34% |
| Metal2 density, global and least 800 um window | at least 35%, 25% | 36.62%, 31.95% | 36.39%, 31.79% | 36.39%, 31.78% | 36.39%, 31.74% | 35.07%, 30.47% | 35.98%, 31.55% |
| Metal3 density, global and least 800 um window | at least 35%, 25% | 37.88%, 32.33% | 37.91%, 31.59% | 37.91%, 31.58% | 37.95%, 31.59% | 37.29%, 30.84% | 37.38%, 31.02% |
| Metal4 density, global and least 800 um window | at least 35%, 25% | 47.04%, 41.97% | 46.80%, 42.46% | 46.78%, 42.40% | 46.78%, 42.40% | 45.40%, 41.35% | 46.16%, 41.59% |
| Metal5 density, global and least 800 um window | at least 35%, 25% | 51.34%, 46.15% | 50.76%, 42.63% | 50.76%, 42.61% | 50.76%, 42.61% | 50.07%, 42.52% | 50.18%, 41.93% |
| TopMetal1 density, global and least 800 um window | at least 25%, none | 46.12%, 45.74% | 46.12%, 45.74% | 46.12%, 45.74% | 46.12%, 45.74% | 45.96%, 45.59% | 46.12%, 45.74% |
| Current density, supply grid, worst segment or via against the kit's DC limit (own check `current`, func, typical corner, workload activity) | 1 | 0.204 (Metal1 cell supply pin) | 0.198 | 0.198 | 0.198 | 0.207 | 0.252 |
| Current density, worst SRAM supply connection | 1 | 0.004 | 0.004 | 0.004 | 0.004 | 0.004 | 0.004 |
| Current density, signal nets, worst bound C V f (2 C V f on clock nets) through the narrowest wire, with sign-off's capacitance (release 1.6) | 1 | 0.529 | 0.424 | 0.424 | 0.424 | 0.436 | not judged alone; the check takes the next row's capacitance |
| The same with each net's capacitance the larger of sign-off's and the filled extraction's (after the release) | 1 | 0.568 | 0.488 | 0.488 | 0.487 | 0.469 | 0.672 at 138.26 MHz |
| Throughput | one transform per 512 cycles | 512 cycles | 512 cycles | 512 cycles | 512 cycles | 512 cycles | 512 cycles |
| Latency | 1,800 cycles | 1,525 cycles | 1,526 cycles | 1,526 cycles | 1,526 cycles | 1,526 cycles | 1,526 cycles |
| Static IR drop, fed where the chip's TopMetal2 straps cross | 3% per rail | 0.111% | 0.112% | 0.112% | 0.112% | 0.120% | 0.145% |
| Utilization | 48% base, about 52% final, about 57% compact | 48.4% at the floorplan; 57.8% placed with all that layout adds, the spares 1.9 points of it | 49.1% at the floorplan; 58.5% placed | as the final revision | as the final revision | 57.0% at the floorplan; 67.7% placed | 49.4% at the floorplan; 58.5% placed |
| Cells, requirements' estimate | about 31,000 placed | 61,851 placed, 3,210 of them spares and their ties | 62,297 placed, 3,232 of them spares and their ties | 62,297 placed, the same cells as the final revision, 6 spares of them in use | 62,297 placed, the same cells as the final revision, 19 spares of them in use with metal change 1's | 62,703 placed, 2,966 of them spares and their ties | 62,648 placed |
| Cells, specification's estimate | 47,064 synthesized, corrected at the first synthesis; sign-off's bound 93,000 | 45,072 synthesized | 45,868 synthesized, against its own bound of 50,830 | 45,882 synthesized from the patched RTL | 45,975 synthesized from the patched RTL | 45,932 synthesized from the patched RTL | 46,332 synthesized, with 0.4 ns of synthesis margin |
| Clock-pin slew, sign-off's `clocks` check at typical | 150 ps | 58 ps | 57 ps | 57 ps | 57 ps | 70 ps | 67 ps |
| Clock-pin slew, slow corner, `func` and `shift` (flow's final report) | none | 90.8 ps, 90.8 ps | 89.0 ps, 89.0 ps | 89.0 ps, 89.0 ps | 89.0 ps, 89.0 ps | 109.7 ps, 109.7 ps | 108.5 ps, 108.5 ps |
| Port skew | 300 ps (500 with macros) | 145 ps | 168 ps | 168 ps | 168 ps | 148 ps | 352 ps |
| Coverage, lines and branches | 90% | 99.9%, 99.6% | 99.7%, 99.5% | 99.7%, 99.5% | 99.7%, 99.5% | 99.7%, 99.5% | not measured: the bench fails its `core_reset` run at 7.233 ns (`signoff/pending`) |
| Mutants, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | not measured, as coverage |
| DRC, LVS, routing, antennas | none | none | none | none | none | none | none |
| Pins and outline | as the base revision, and as release 1.0; the compact derivative at most 2,878,000 um2, aspect 1.7 to 2.1 | as release 1.0 | unchanged | as the final revision, with its base layers | as the final revision, with its base layers | 2,310.72 x 1,243.62 um, 2,873,658 um2 (8.1% below the base revision's), aspect 1.86; the revisions' pin edges and order | as the final revision |
| Power, workload | release 1.1's own goal, 15% below release 1.0: 32.0 mW base, 32.5 mW final and compact; 36.5 mW in the speed grade, the final revision's scaled by the clock | 31.69 mW (release 1.1: 31.47) | 31.85 mW (release 1.1: 31.48) | 31.86 mW, against the final revision's 32.5 mW | 31.86 mW, against the final revision's 32.5 mW | 31.90 mW, against the final revision's 32.5 mW | 33.83 mW, against 36.5 mW |
| Spare cells, reach from every standard cell | 150 um to each logic kind, 400 um to a flip-flop and a clock gate (Specification, Spare cells) | 135.5 um, 368.6 um | 141.7 um, 357.4 um | 141.7 um, 357.4 um, over the spares left | 141.7 um, 357.4 um, over the spares left | 128.8 um, 356.8 um; the own check's control-unit rule is missed (`signoff/pending`) | 144.8 um, 356.8 um |
| Global route, gcell edges above the reserved capacity | fewer than release 1.0's 855, none by five tracks or more | 34, none by more than one | 123, none by more than one | no new global route; 19 nets routed again | no new global route; 45 connections routed on Metal1 to Metal3 | 616, none by five tracks or more (Metal2 349, Metal3 121, Metal4 96, Metal5 50) | 37, none by more than three |
| Cells added, removed, moved or resized (sign-off's `frozen` figures) | 0 in a metal-only change | | | 0, 0, 0, 0 | 0, 0, 0, 0 | |  |
| Masks that differ from the GDS of the revision before | Metal and Via layers only; metal change 2 only Metal1 to Metal3, Via1 and Via2 | | | 9: Metal1 to Metal5, Via1 to Via4 | 5 against metal change 1's: Metal1 to Metal3, Via1, Via2 | |  |
| Worst slack through a pin that the change moved, every mode and corner | 0 ns | | | setup +2.695 ns, hold +0.265 ns | setup +2.147 ns, hold +0.147 ns | |  |

Setup is at the slow corner and hold at the fast corner, and the typical corner has rows of its own, with 5% OCV, 250 ps setup and 50 ps hold uncertainty, on extracted parasitics. Sign-off's extraction leaves fill out, so its slack is the slack without fill. The flow's final report extracts the filled layout with every fill shape as a wire of the ground net, which bounds floating fill from above, and gives the slack with fill (Specification, Metal fill). The plain sign-off runs include the kit's extra DRC rules, which a release run leaves out above 10,000 cells. Densities are the kit's density deck's global figures in the density runs, and the least coverage of an 800 x 800 um window from `make density-figures`, which takes the windows as the deck does.

The plan estimated about 31,000 placed cells. The first synthesis gave 47,064, mainly because the FFT's twiddle multipliers and the span extractor's gap ranking are larger than planned, and the specification corrects the planned size to that figure (Specification, Implementation figures). Release 1.1 synthesizes 45,072, since a bank behind a clock gate needs no multiplexer to hold its value. Layout then adds 16,779 cells to the base revision in release 1.2, 3,210 of them spare cells and their ties (run record Release 1.2). Sign-off's size check counts synthesized cells without buffers and ties (43,695) against 1.5 times the locked 62,000.

## Releases

| Release | Revision | Commit | Sign-off verdict | Run record |
|---|---|---|---|---|
| 1.0 | base, `ifc` | `e500483` | SIGNOFF PASS, also at the release bars | [Release 1.0](runs/release_1_0.rst) |
| 1.0 | final, `ifc_final` | `e500483` | SIGNOFF PASS, also at the release bars | [Release 1.0](runs/release_1_0.rst) |
| 1.1 | base, `ifc` | `c7618fc` | SIGNOFF PASS, also at the release bars | [Release 1.1](runs/release_1_1.rst) |
| 1.1 | final, `ifc_final` | `c7618fc` | SIGNOFF PASS, also at the release bars | [Release 1.1](runs/release_1_1.rst) |
| 1.2 | base, `ifc` | `a9b959a` | SIGNOFF PASS, also at the release bars | [Release 1.2](runs/release_1_2.rst) |
| 1.2 | final, `ifc_final` | `a9b959a` | SIGNOFF PASS, also at the release bars | [Release 1.2](runs/release_1_2.rst) |
| 1.3 | base, `ifc` | `ec16562` | SIGNOFF PASS, also at the release bars | [Release 1.3](runs/release_1_3.rst) |
| 1.3 | final, `ifc_final` | `ec16562` | SIGNOFF PASS, also at the release bars | [Release 1.3](runs/release_1_3.rst) |
| 1.3 | final after metal change 1, `ifc_final_m1` | `ec16562` | SIGNOFF PASS, also at the release bars | [Release 1.3](runs/release_1_3.rst) |
| 1.4 | base, `ifc` | `e8e99d8` | SIGNOFF PASS, also at the release bars | [Release 1.4](runs/release_1_4.rst) |
| 1.4 | final, `ifc_final` | `e8e99d8` | SIGNOFF PASS, also at the release bars | [Release 1.4](runs/release_1_4.rst) |
| 1.4 | final after metal change 1, `ifc_final_m1` | `e8e99d8` | SIGNOFF PASS, also at the release bars | [Release 1.4](runs/release_1_4.rst) |
| 1.4 | compact derivative, `ifc_compact` | `e8e99d8` | SIGNOFF PASS, also at the release bars; two own goals missed (`signoff/pending`) | [Release 1.4](runs/release_1_4.rst) |
| 1.5 | base, `ifc` | `2efb859` | SIGNOFF PASS, also at the release bars | [Release 1.5](runs/release_1_5.rst) |
| 1.5 | final, `ifc_final` | `2efb859` | SIGNOFF PASS, also at the release bars | [Release 1.5](runs/release_1_5.rst) |
| 1.5 | final after metal change 1, `ifc_final_m1` | `2efb859` | SIGNOFF PASS, also at the release bars | [Release 1.5](runs/release_1_5.rst) |
| 1.5 | final after metal change 2, `ifc_final_m2` | `2efb859` | SIGNOFF PASS, also at the release bars | [Release 1.5](runs/release_1_5.rst) |
| 1.5 | compact derivative, `ifc_compact` | `2efb859` | SIGNOFF PASS, also at the release bars; one own goal missed (`signoff/pending`) | [Release 1.5](runs/release_1_5.rst) |
| 1.6 | base, `ifc` | `b046752` | SIGNOFF PASS, also at the release bars; density run: TM2.c alone (`signoff/pending`) | [Release 1.6](runs/release_1_6.rst) |
| 1.6 | final, `ifc_final` | `b046752` | SIGNOFF PASS, also at the release bars; density run: TM2.c alone (`signoff/pending`) | [Release 1.6](runs/release_1_6.rst) |
| 1.6 | final after metal change 1, `ifc_final_m1` | `b046752` | SIGNOFF PASS, also at the release bars; density run: TM2.c alone (`signoff/pending`) | [Release 1.6](runs/release_1_6.rst) |
| 1.6 | final after metal change 2, `ifc_final_m2` | `b046752` | SIGNOFF PASS, also at the release bars; density run: TM2.c alone (`signoff/pending`) | [Release 1.6](runs/release_1_6.rst) |
| 1.6 | compact derivative, `ifc_compact` | `b046752` | SIGNOFF PASS, also at the release bars; density run: TM2.c alone; one own goal missed (`signoff/pending`) | [Release 1.6](runs/release_1_6.rst) |

A release is built and judged by `make release` on a clean checkout of its commit, which stays buildable from that commit.

## Status

The speed grade `ifc_fast` (`signoff/ifc_fast.toml`) runs the final revision's function with metal changes 1 and 2 at 138.24 MHz (7.233 ns) in the revisions' outline and pins, and reads `ID` as 0x49464306 (Specification, Speed grade). It is laid out by the whole flow with its own constraints, every macro clocked about 1.2 ns ahead of the registers that take its read data, and synthesis sized for 0.4 ns more setup uncertainty than layout and sign-off. Its second trial meets timing in every mode and corner in sign-off (setup +0.163 ns, hold +0.122 ns) and with the fill (+0.038 ns), draws 33.83 mW against its 36.5 mW goal, and passes DRC, LVS, routing, antennas, the density run but for TM2.c, and the own checks but for both changes' runs (run record [Speed grade](runs/speed_grade.rst)). It is not signed off and not released: the locked bench's clock runs at 7.234 ns when asked for 7.233 ns, a reset edge of the `core_reset` run falls on a clock edge, and that run's failure stops coverage and mutants as well. Those rows, and metal change 2's `context_only` run, whose aim is tied to 8.138 ns, stand in `signoff/pending`. A trial that pipelined the FFT's rotators and word-delay butterflies was slower with the fill (-0.020 ns) and would have drawn about 2.4 mW more, and was not taken.

![Final layout of the speed grade](runs/ifc_fast_layout.png)

The speed grade's final layout from its trial 2, drawn by `make fast-layout` like the base revision's picture above.

Release 1.6 delivers all five configurations filled (Specification, Metal fill; run record [Fill](runs/fill.rst)). A flow stage after the final database fills Metal1 to Metal5 and TopMetal1 by the kit's filler rules, with keep-outs around the clock, port, bus, 512-word read and setup-critical nets, and each configuration then meets every density rule of the kit but the global TopMetal2 minimum, which the chip owns and which stands in `signoff/pending`. Sign-off's extraction leaves fill out, which stands in `signoff/pending` as a limit of the command, so the flow's extraction with the fill as ground wiring gives the slack with fill, and the own check `fill-timing` fails on a negative slack there. The metal changes keep their revision's fill shape for shape on the layers that they leave alone and fill their own layers again. The cells and wiring of every configuration are those of release 1.5, byte for byte in the DEF once the fill is taken out. `make signoff` and `make release` now also run a density run and the own current density check of each configuration, and the bench finds where a disable lands from `ddc_ready`, which mends the race that release 1.5 listed.

In release 1.5 all five configurations passed sign-off from one clean build: the base revision (`ifc`, `signoff/ifc.toml`), the final revision with the Reed-Solomon parity of the context packet (`ifc_final`), its metal changes 1 (`ifc_final_m1`) and 2 (`ifc_final_m2`), and the compact derivative (`ifc_compact`, `signoff/ifc_compact.toml`). The base revision, the final revision and metal change 1 are the layouts of release 1.4, byte for byte, and the project's own checks pass on the four revisions and changes. Every plain sign-off run includes the kit's extra DRC rules, which found nothing, and the kit's density rules were run on every configuration's GDS (run record [Density and extra rules](runs/density.rst)). `make release` ran once from start to end and judged all fifteen runs against `signoff/pending`.

Metal change 2 is the final revision's second late change, made on top of metal change 1 in Metal1 to Metal3 alone. It adds a context-only mode: with `CONTROL` bit 2 set, each frame sends its context packet with frame status bit 5 set and no data packet, the bit being taken once a frame at the drop decision, and `ID` reads 0x49464305 (Parity, Metal change 2). A new stage starts from metal change 1's routed database of the same build, reconnects 15 spare cells in six clusters, cuts the touched nets on Metal3 and below, routes the 45 new connections on Metal1 to Metal3 in a scratch session that holds every other wire, and splices them in (Metal-only changes, Keeping the upper masks; run record [Metal change 2 stage](runs/metal_change_2.rst)). Five masks differ from metal change 1's, Metal1, Via1, Metal2, Via2 and Metal3, and sign-off judges Via3 to TopMetal1 unchanged. The change's two flip-flops and metal change 1's `OVERFLOW_SEEN` join three scan chains. Every path through the change has at least 2.147 ns of setup and 0.147 ns of hold slack. The change over metal change 1 is drawn in [runs/ifc_final_m2_change.png](runs/ifc_final_m2_change.png).

The compact derivative has the final revision's function with metal change 1 in its RTL and reads `ID` as 0x49464304 (Parity, Compact derivative). It is laid out anew in 2,310.72 x 1,243.62 um, 8.1% below the base revision's area, at 57% utilization outside the macros, with the revisions' pins on the same edges in the same order (Specification, Compact derivative). D2 stands above D1 and the input band is 200 um, so that the macros no longer form a wall across the core, and the slots beside D1 carry routes only. Since release 1.5 those slots have no rows, so the grid drops no via stacks into them and no cell stands there, and the global route has no gcell edge over the reserve by five tracks (48 in release 1.4; run record [Compact floorplan](runs/compact_floorplan.rst), t15). It meets every target of the requirements and its workload power goal, and a scripted ECO stage on its finished layout stands ready for the last setup misses. One of its own goals is missed and stands in `signoff/pending`: its spare check's control-unit rule fails.

![Final layout of the compact derivative](runs/ifc_compact_layout.png)

The compact derivative's final layout from the release 1.6 build, with fill hidden, drawn like the base revision's picture above. The two dark slots beside D1 hold no rows.

Metal change 1 is the final revision's first late change, made in the metal and via layers alone. It adds `STATUS` bit 2, `OVERFLOW_SEEN`, and raises `ID` to 0x49464303 (Parity, Metal change 1). A scripted stage starts from the final revision's routed database of the same build, reconnects six spare cells of one cluster beside the register block, and routes the 18 touched nets again. Sign-off finds no cell added, removed, moved or resized, the base layers, pins and outline of the final revision kept, the layout equal to the re-synthesized patched RTL, and every path through the change with at least 2.695 ns of setup and 0.265 ns of hold slack. Nine masks differ from the final revision's: Metal1 to Metal5 and Via1 to Via4, because the stage routes every touched net again whole (Metal-only changes, Metal change 1). The change over the final revision is drawn in [runs/ifc_final_m1_change.png](runs/ifc_final_m1_change.png).

Release 1.2 makes both revisions ready for a late change in the metal and via layers alone. The flow places 139 clusters of spare cells in the base revision and 140 in the final revision, fixed and kept from every repair, so that every standard cell lies within 150 um of a spare of each logic kind and within 400 um of a spare flip-flop and clock gate (Specification, Spare cells; Design review, Spare cells of release 1.2). The global route leaves 34 and 123 gcell edges above the reserved capacity, none by more than one track, against 2,071 and 1,144 in release 1.1, because P now faces south under a narrow band, the input band under D0 is 240 um, the scan-enable tree follows the registers, and the grid's via stacks no longer block the vertical tracks under every strap. The procedure for a change on these spares is in [Metal-only changes](doc/metal_change.rst). The spares cost 0.08 mW of workload power, and both revisions stay within release 1.1's power goals.

Release 1.1 lowered the workload power of both revisions by 16 to 18% (run record [Power of release 1.1](runs/power_release_1_1.rst)). Synthesis gates the clock of every register bank that has a timed enable, the FFT's flip-flop delay lines of stages 4 to 6 and the detector's map being filled are written through enables instead of shifting in every cycle (Design review, Power change of release 1.1), the placement keeps no buffers of its own, and every stage reads the cell Liberty that sign-off reads. The function at the ports is unchanged, and the locked testbench passes on both revisions.

The RTL was frozen at commit `029ee2e`, once the first full sign-off runs had called for no further change, with line and branch coverage above 90% (coverage has been part of CI since). The outline was fixed then from the measured cell area at 48% utilization, is kept in the generated `flow/outline.tcl`, and is among the locked limits. Release 1.1 changed two units' register structures for power after a design review, and the final revision's patch applies to them unchanged. The final revision changes no file of the base RTL.

What is weak or left out:

- The speed grade is not signed off. The locked bench makes its clock from half the period, 3.6165 ns, which its 1 ps precision rounds to 3.617 ns, while it keeps reset edges off the clock edges by the exact 7.233 ns; the guard holds only for the first 300 or so cycles, so any run of the bench at 7.233 ns can meet the drift at another seed. The grade therefore has no coverage or mutant figure of its own. Its RTL differs from metal change 2's by the `ID` alone.
- Metal change 2's `context_only` run aims its writes at 8.138 ns and cannot cross a decision at 7.233 ns, so the grade's context-only mode is checked only at 8.138 ns on its RTL.
- The speed grade's worst setup slack with the fill is +0.038 ns, in the FFT's rotator 4, and its macros E0, E1 and H are clocked 0.78 to 1.01 ns ahead against the 1.2 ns aimed at. The detector's and the span extractor's least setup slack is about 0.17 to 0.19 ns, so a metal change there needs the spare cluster's buffer.
- The speed grade's views carry a wider clock insertion than the revisions' (1.40 to 3.24 ns at the slow corner), since the macros are clocked ahead, and the ungated port registers stand 0.25 to 0.28 ns early of the mean (Integration notes, Speed grade).
- The compact derivative's global route has no gcell edge over the reserve by five tracks since its route-only slots lost their rows, but every gcell of the 110 um slot between S and D1 is still over the reserve on Metal2, by up to three tracks (run record Compact floorplan). Its setup slack fell from +0.252 to +0.185 ns with the change, on a path in the FFT's stage 2 rotator away from the slot.
- The compact derivative's spare check fails its control-unit rule: the registers of the register block and the span extractor stand 64.6 and 62.3 um from a cluster on average, against 62.1 um for the other cells. Its counts and reach pass. The miss stands in `signoff/pending`.
- In the compact derivative the 512-word reads keep positive slack but lose much of their margin, and no flow step places their capture registers at the macros' pin edge (Design review, Compact derivative, C7).
- The kit's extra DRC rules add about 20 minutes to each plain sign-off run, mostly in one deck that runs on one core, and the density runs add 13 to 15 minutes each in the light lane.
- `make release` peaked at 32.0 GB of the machine's 47.2 GB in release 1.6, with at most two plain or release runs at once beside one light lane (run record [Release 1.6](runs/release_1_6.rst)). The plain runs peaked at up to 17.8 GB each, above the 15.3 GB of the trial that the phases were planned from, so two of them and a density run would reach about 44 GB if their peaks met. The release took two attempts: the first was lost in phase 3 when the disk filled, and the second reused its layouts.
- Sign-off's extraction leaves fill out, so its timing is the timing without fill. A second try after release 1.6 found the same: sign-off's parasitics of all five configurations, read from databases with their whole fill, equal release 1.5's without fill in all but the date in their header. The flow's extraction with every fill shape as a wire of the ground net stands in at the slow, typical and fast corners of both modes (own check `fill-timing`, row `fill_extraction` in `signoff/pending`, whose reason starts with 'tool:'). Release 1.6's own make timed the fill at the slow and fast corners only; the typical corner was timed after the release, on copies of its final stages. Grounded fill bounds floating fill from above.
- The compact derivative's global Metal2 density is 35.07% against the kit's 35% minimum in release 1.6 and 35.05% with the keep-outs over the router's patches that release 1.7 will carry, the least margin of any density rule in any configuration. The fill fills about half of the free Metal2 between wires that a 1 um shape could reach, because its shapes lie on a grid (run record [Fill](runs/fill.rst)).
- The fill keep-outs are 1 um on Metal4 to TopMetal1 but 0.6 um on Metal1 to Metal3, whose densities leave no more. Since release 1.6 they also cover the router's patches, which the own check `fill-distance` measures, and metal change 2 keeps the bus nets of metal change 1, which its own query missed; on copies of release 1.6's layouts the least distance rose from 0.42 to 0.60 um, and the compact derivative's Metal2 fell to 35.05% in the density deck. The compact derivative's hold with the fill at a bus output fell from +0.131 to +0.118 ns in `shift`, since the mean clock arrival that the port budgets count from came 14 ps later, and its setup with the fill from +0.030 to +0.029 ns (run record [Fill](runs/fill.rst)). Release 1.7 will carry the new fill.
- Release 1.6's current density check bounded each signal net with sign-off's capacitance, which leaves fill out. The check now takes the larger of that and the flow's slow-corner extraction with the fill as ground wiring, and on release 1.6's layouts the worst bound rose from 0.529 to 0.568 in the base revision, on the same `scan_enable` net, and stays below 1 in every configuration (run record [Fill](runs/fill.rst), After release 1.6). Grounded fill is an upper bound, not the floating fill's own capacitance.
- The block's clock insertion grew with the fill by up to 0.13 ns at the slow corner, which the chip's tree must balance (Integration notes, Clock insertion).
- The static IR drop is fed at modelled crossings with the chip's TopMetal2 straps every 100 um, not at the chip's real grid, which does not exist yet. The flow's own drop report holds the propagated activity at the random-data rate instead of reading the workload's (run record [Static IR drop, flow against sign-off](runs/ir_drop.rst)).
- Metal change 1 changes nine masks, every Metal and Via layer below TopMetal1, because its stage routes each touched net again whole. Metal change 2 was made with the stage that keeps Via3 and every mask above, and changes five. That stage joins each new pin at the nearest kept pin of its net rather than at the nearest point of its wire, two joins name another pin by hand, and two nets keep a piece of Metal4 that no longer joins anything (Metal-only changes, Keeping the upper masks).
- Metal change 1's flag register is a spare flip-flop on no scan chain in that change, and metal change 2 puts it on chain 2 with its own two flip-flops on chains 1 and 3, which leaves those three chains one flip-flop longer than the others. The longest new wire of metal change 2, 820 um on Metal2 and Metal3, carries the `CONTROL` bit from the register block to the packer.
- The changes' gates were worked out by hand from the netlist of the layout that each changes, and their connection lists name nets of that layout. Each stage checks each net's driver before it moves a pin, and sign-off's equivalence check proves the result against the re-synthesized patched RTL.
- A bench holds twelve runs at most, so the changes' own runs (`+test=overflow_seen`, `+test=context_only`) are sign-off's extra benches, which count for coverage and mutants in a plain run but not at the release bars. The project runs them itself on the patched RTL in CI and on the change's netlist in the change's own checks. The bench cannot place a restart and an overflow count in one core cycle, so the rule that the count wins is not simulated. The context_only run checks the mode's drop check 7 beats (12 with parity) away from the exact boundary, and runs no overflow frame and no ring reset in the mode.
- The bench tells where a disable landed from `ddc_ready`, which must fall in the cycle after it. Where `ddc_ready` is already low because the history is full, the cycle cannot be told, and a read due in that stretch is judged by whether its frame comes out. No run disables the block with a full history.
- The final revision's backpressure run failed its own stimulus check at seeds 24 and 26 under sign-off's simulator, because it ended without a steady frame of more than 257 beats. This is fixed in the bench of the parity patch, which now switches the signal to the chirp after the parity toggles, and seeds 21 to 30 pass on the final revision, metal change 1 and the compact derivative (run record [Backpressure run at other seeds](runs/backpressure_seeds.rst)). No seed beyond 30 was tried.
- The spare clusters sit in fixed places chosen before the timed placement, and a few stand in the channels beside P where no free place was near. The reach is measured between cell centres, and the farthest cell of the final revision lies 141.7 um from a spare of one logic kind against 150 um. A spliced NAND2 on the packer's worst path (0.38 ns of slack in release 1.1) needs the cluster's buffer to fit.
- The setup slack of the base revision fell from +0.310 to +0.176 ns with the new floorplan and the spares, and its worst paths are in the FFT's stage 4 and stage 6 rotator.
- The grid's two cut columns at each crossing of a rail and a strap raised the static drop from 0.035% to 0.111%, far inside the 3% limit. Sign-off does not judge current density, and the project's own check holds the grid, the SRAM supply pins and the signal nets to the kit's average limits (Integration notes, Current density). The limits are the LEF's per-width values, which are below the Process Specification's limits for narrow Metal1 to Metal5 lines, and the signal nets are held by their one-way average charge, since the kit gives no RMS or peak limit.
- Most of the remaining workload power is clocked or accessed whenever the FFT runs or in every cycle: the SRAM delay lines D0 to D2 (6.2 mW), the aggregation stages (2.7 mW), the clock tree's trunk, and the FFT's pipeline registers. The configuration registers (0.6 mW) get no clock gate, because their writes come across the ring crossing under a timing exception. The 1,017 clock gates that synthesis adds serve four or five registers each and draw 0.64 mW.
- The clock gates add a gate and a buffer level to most branches of the tree, and the base revision's clock insertion at the slow corner is 1.85 to 2.57 ns with the fill, which the chip's tree must balance (Integration notes, Clock insertion).
- Synthesis reads its own constraints, `constraints/synth.sdc`, which time `test_mode` and the reset pins as inputs where the functional constraints hold and bound them. With the functional constraints it gates no register (run record Power of release 1.1).
- No mutant survived the sign-off runs of releases 1.1 and 1.2. The survivors of earlier runs were equivalent at the ports; the arguments are in the run record [Surviving mutants](runs/mutants.rst).
- The final revision adds 1.8% to the synthesized cells and reaches 49.1% utilization, against the requirements' estimate of 8% more logic and about 52%.
- Sign-off judges no Liberty view of the block, since the block has no level above it here (Integration notes, Timing models).

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design, bench and mutant checks, the benches of the final revision, of metal changes 1 and 2 and of the compact derivative with the changes' own runs and their bad inputs, synthesis and layout through placement with the flow's own checks, the floorplan check and its bad input, the spare-cell check and its bad inputs on the placed design, the early sign-off of the placed design in both modes, the equivalence of the placed netlist with the RTL, the compact derivative through placement with the floorplan check, the speed grade's twelve bench runs at 7.233 ns and its synthesis and placement with the floorplan check, and the release's judgment of the runs on a failure whose pending row is left out. It ends with a line `ci: N passed, M failed`.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist, `build/ifc/synth/ifc.v` |
| `make place` | floorplan, grid, scan, placement |
| `make final gds views` | clock tree, routing, final DEF and netlist, metal fill and the filled DEF, GDS, LEF, Liberty of both modes, SPEF and SDC, the last three with the fill counted as ground wiring |
| `make signoff` | all six configurations from a clean build: the base revision's, the compact derivative's and the speed grade's layouts, views and pictures, the final revision's layout from the patch in `eco/`, the two changes' stages, each on the routed database of the one before, with fill after each; then each configuration's plain sign-off run with the kit's extra DRC rules, its current density check, its own checks and its density run, in phases planned from the runs' measured peaks to at most 40 GB, at most two plain or release runs beside one light lane; it runs on after a failure, prints every verdict line with each run's memory peak and the machine's, and fails only on a failure that `signoff/pending` does not list |
| `make release` | the same, then the sign-off command's release bars on all six, with thirty verdict lines |
| `make verdicts` | the judgment of a build's verdict logs against `signoff/pending`, as `make release` ends |
| `make final-signoff` | the final revision alone: copy, layout, sign-off and own checks |
| `make m1-picture` | the change's wires over the final revision's, `build/m1/layout/ifc/final/change.png` |
| `make m1-signoff` | metal change 1 alone: the patched copy, its synthesis, the change's stage on the final revision's routed database, sign-off, the own checks, the GDS comparison with the final revision and the change record `build/m1/layout/ifc/final/change_record.txt` |
| `make m2-signoff` | metal change 2 alone: the patched copy, its synthesis, the stage that keeps every mask above Metal3 on metal change 1's routed database, sign-off, the own checks, the GDS comparison with metal change 1 limited to Metal1 to Metal3, Via1 and Via2, and the change record `build/m2/layout/ifc/final/change_record.txt` |
| `make m2-picture` | metal change 2's wires over metal change 1's, `build/m2/layout/ifc/final/change.png` |
| `make m2-bench` | metal change 2's twelve bench runs as sign-off runs them, then its `overflow_seen` and `context_only` runs, and the `context_only` run on metal change 1's RTL, where it must fail |
| `make fast-signoff` | the speed grade alone: its patched copy, its layout in the revisions' outline with its own constraints and settings, sign-off, the current density check and the own checks with both changes' runs at 7.233 ns (`make fast-runs`) |
| `make fast-bench` | the speed grade's twelve bench runs at 7.233 ns as sign-off runs them |
| `make fast-stage FAST_STAGE=STAGE` | one stage of the speed grade's layout, such as `place`, `cts`, `global-route` or `density-figures` |
| `make compact-signoff` | the compact derivative alone: its patched copy, its layout in its own outline with the ECO stage, sign-off and the own checks |
| `make compact-outline` | the derivative's outline from its netlist (`flow/compact/outline.tcl`) and the feed points that follow it (`signoff/ifc_compact_sources.toml`) |
| `make compact-bench` | the derivative's twelve bench runs as sign-off runs them, then its `overflow_seen` run and that run's bad input |
| `make compact-floorplan-picture` | the small floorplan picture of the Specification, `runs/ifc_compact_floorplan.png` |
| `make density-NAME` | the kit's density rules and main rules on configuration NAME's filled GDS (`signoff/NAME_density.toml`, `--only drc`), in `build/signoff-density/NAME` |
| `make density-figures` | each metal layer's global density and least and most window coverage of a layout's GDS, `build/ifc/final/density.txt` |
| `make signoff-own` | scan shift simulation, four-state simulation, bus stages, TopMetal2, pin sides and positions, the outline and pins against release 1.0's list, the spare cells against their plan, setup and hold with the fill (`make fill-timing`, with its bad input `make fill-timing-bad`), and the least distance from the fill to each keep-out class (`make fill-distance`, with its bad input `make fill-distance-bad`) |
| `make current` | current density of a configuration's supply grid, SRAM supply pins and signal nets, from its plain sign-off output `build/signoff/NAME` (`OWN_NAME=NAME`, or `SIGNOFF_OUT=DIR`); `make signoff` runs it after each plain sign-off run as `NAME_current`, and `make current-bad` must see it fail on a raised supply segment and an unknown layer |
| `make spares` | the spare cells of a layout against their plan: counts, places, ties, open outputs, clocks and reach |
| `make gds-compare GDS_BEFORE=GDS GDS_AFTER=GDS` | every layer of two GDS files compared by XOR, with a table in `GDS_REPORT`; it fails if a layer other than those in `GDS_ALLOWED` (by default the metal and via layers of a metal-only change) differs |
| `make release-pins RELEASE_DEF=DEF RELEASE=N` | the committed pin list of a release, from its base revision's routed DEF |
| `make fill-picture` | Metal2 wires and fill in a 60 x 40 um window around a leaf clock buffer, from the filled DEF, `build/ifc/final/ifc_fill.png` |
| `make readme-pictures` | the layout, congestion, spare-cell and fill pictures in `runs/`, from the final DEF, the global route and the filled DEF |

`build/` is a link to a folder outside the checkout, made by hand (`ln -s /var/cache/ifc-build build`), or a plain folder.

The project needs the machine's `signoff` command (sign-off), OpenROAD and KLayout, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that synthesize, place and route, simulate and check equivalence are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst): function, frame schedule, arithmetic, memories, floorplan, clocks, resets, the implementation figures and the speed grade.
- [Interface](doc/interface.rst): ports, packet formats, the ring protocol and the register map.
- [Parity](doc/parity.rst): the Reed-Solomon parity of the final revision, and the registers of its metal changes and of the compact derivative.
- [Design review](doc/design_review.rst): findings on the plan, their fixes and the tests that cover them.
- [Integration notes](doc/integration.rst): what chip integration must provide and may rely on.
- [Metal-only changes](doc/metal_change.rst): how a revision takes a late change on its spare cells, in the metal and via layers alone.
- [Runs](runs/runs.rst): every run that decided something.
