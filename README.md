# IF spectral-occupancy compressor (`ifc`)

The block is the sending half of a satellite gateway's spectrum link. It transforms overlapping 512-sample windows of 16-bit complex samples from the DDC, decides for every bin whether the band is occupied, and sends only the occupied runs of bins as block-scaled 12-bit I/Q in VITA 49.2 packets over a 64-bit AXI4-Stream port. A byte-wide register ring configures it, and the neighbouring channel's 144-bit aggregation bus passes through two register stages. It is one flat level in IHP SG13G2 at 122.88 MHz with eleven SRAM macros, and a speed grade of the same block runs at 138.24 MHz in the same outline.

![Final layout of the base revision](runs/ifc_layout.png)

The base revision's final layout from the release 1.7 build, drawn by `make readme-pictures` with signal routing and fill hidden except for the aggregation bus. The bus enters on the east edge over H, is registered at the centre and again by the west edge, and runs in the Metal5 corridor that the grid leaves free of straps. The global route's congestion over the same floorplan is in [runs/ifc_congestion.png](runs/ifc_congestion.png), the map of the spare cells in [runs/ifc_spares.png](runs/ifc_spares.png), and a 60 x 40 um window of the Metal2 fill around a clock buffer in [runs/ifc_fill.png](runs/ifc_fill.png).

## Targets and results

Figures are from the sign-off runs of release 1.7, all six configurations laid out anew and judged by one uninterrupted `make release` on a clean checkout of commit `c195e7d` (run record [Release 1.7](runs/release_1_7.rst)): the base revision, the final revision with parity enabled in every frame of the workload, its metal changes 1 and 2, the compact derivative and the speed grade. Timing with the fill is the flow's final report, which the own check `fill-timing` reads, and the densities are read by `make density-figures` from each GDS. The speed grade is not signed off (`signoff/pending`).

| Target | Limit | Base revision | Final revision | Metal change 1 | Metal change 2 | Compact derivative | Speed grade (not signed off) |
|---|---|---|---|---|---|---|---|
| Clock, `func`, without fill (sign-off) | 8.138 ns (122.88 MHz); 7.233 ns (138.24 MHz) in the speed grade | setup slack +0.240 ns | +0.282 ns | +0.405 ns | +0.155 ns | +0.222 ns | +0.243 ns |
| Clock, `func`, with fill as ground wiring (flow's report, own check `fill-timing`) | 8.138 ns; 7.233 ns in the speed grade | setup slack +0.136 ns | +0.128 ns | +0.178 ns | +0.061 ns | +0.098 ns | +0.122 ns |
| Clock, `shift`, without fill (sign-off) | 50 ns | setup slack +1.926 ns | +1.354 ns | +1.204 ns | +1.207 ns | +3.415 ns | +1.477 ns |
| Clock, `shift`, with fill (flow's report) | 50 ns | setup slack +1.706 ns | +1.071 ns | +0.848 ns | +0.829 ns | +3.286 ns | +1.220 ns |
| Hold, both modes, fast corner, without fill (sign-off) | 0 ns | +0.126 ns | +0.118 ns | +0.130 ns | +0.130 ns | +0.100 ns | +0.122 ns |
| Hold, both modes, fast corner, with fill (flow's report) | 0 ns | +0.113 ns | +0.108 ns | +0.115 ns | +0.121 ns | +0.083 ns | +0.111 ns |
| Setup (`func`) and hold (both modes), typical corner, without fill (sign-off) | 0 ns | +2.440 ns, +0.226 ns | +2.651 ns, +0.228 ns | +2.167 ns, +0.232 ns | +2.542 ns, +0.233 ns | +2.355 ns, +0.208 ns | +2.013 ns, +0.225 ns |
| Setup (`func`) and hold (both modes), typical corner, with fill (flow's report, own check `fill-timing`) | 0 ns | +2.308 ns, +0.210 ns | +2.560 ns, +0.188 ns | +2.040 ns, +0.216 ns | +2.417 ns, +0.215 ns | +2.273 ns, +0.184 ns | +1.923 ns, +0.208 ns |
| Kit's density rules, density run of the filled GDS | every rule but TM2.c, the global TopMetal2 minimum, which the chip owns | TM2.c alone fails (`signoff/pending`) | the same | the same | the same | the same | TM2.c alone fails (`signoff/pending`) |
| Metal1 density, global and least 800 um window | at least 35%, 25% | 40.92%, 39.44% | 40.81%, 39.03% | 40.67%, 39.59% | 40.68%, 39.96% | 40.30%, 39.53% | 40.64%, 39.84% |
| Metal2 density, global and least 800 um window | at least 35%, 25% | 36.51%, 31.88% | 36.07%, 31.97% | 36.42%, 32.02% | 35.89%, 30.90% | 35.17%, 29.96% | 36.22%, 31.66% |
| Metal3 density, global and least 800 um window | at least 35%, 25% | 37.98%, 32.04% | 37.63%, 31.72% | 37.59%, 31.37% | 37.52%, 31.16% | 37.29%, 30.38% | 37.57%, 31.03% |
| Metal4 density, global and least 800 um window | at least 35%, 25% | 46.54%, 40.88% | 46.50%, 42.65% | 47.21%, 42.69% | 46.20%, 40.90% | 45.59%, 38.76% | 46.64%, 41.27% |
| Metal5 density, global and least 800 um window | at least 35%, 25% | 50.86%, 43.92% | 50.15%, 42.38% | 50.59%, 42.91% | 49.84%, 41.37% | 50.30%, 42.70% | 50.66%, 41.76% |
| TopMetal1 density, global and least 800 um window | at least 25%, none | 46.12%, 45.74% | 46.12%, 45.74% | 46.12%, 45.74% | 46.12%, 45.74% | 45.96%, 45.59% | 46.12%, 45.74% |
| Current density, supply grid, worst segment or via against the kit's DC limit (own check `current`, func, typical corner, workload activity) | 1 | 0.186 (Metal1 cell supply pin) | 0.200 | 0.190 | 0.216 | 0.204 | 0.264 |
| Current density, worst SRAM supply connection | 1 | 0.004 | 0.004 | 0.004 | 0.004 | 0.004 | 0.004 |
| Current density, signal nets, worst bound C V f (2 C V f on clock nets) through the narrowest wire, each net's capacitance the larger of sign-off's and the filled extraction's | 1 | 0.559 | 0.645 | 0.492 | 0.586 | 0.529 | 0.695 at 138.26 MHz |
| Throughput | one transform per 512 cycles | 512 cycles | 512 cycles | 512 cycles | 512 cycles | 512 cycles | 512 cycles |
| Latency | 1,800 cycles | 1,525 cycles | 1,526 cycles | 1,526 cycles | 1,526 cycles | 1,526 cycles | 1,526 cycles |
| Static IR drop, fed where the chip's TopMetal2 straps cross | 3% per rail | 0.116% | 0.110% | 0.113% | 0.124% | 0.132% | 0.129% |
| Utilization | 48% base, about 52% final, about 57% compact | 48.4% at the floorplan; 57.8% placed | 49.1% at the floorplan; 58.7% placed | 49.1% at the floorplan; 58.6% placed | 49.1% at the floorplan; 58.7% placed | 56.9% at the floorplan; 67.8% placed | 49.3% at the floorplan; 58.4% placed |
| Cells placed, spares and their ties | about 31,000 placed | 61,960 placed, 3,298 of them spares and their ties | 63,445 placed, 3,301 of them spares and their ties | 63,109 placed, 3,276 of them spares and their ties | 63,353 placed, 3,320 of them spares and their ties | 63,229 placed, 3,010 of them spares and their ties | 62,600 placed, 3,301 of them spares and their ties |
| Cells synthesized | 47,064 corrected at the first synthesis; sign-off's bound 93,000 | 44,954 | 45,962 | 45,908 | 45,983 | 45,799 | 46,278 |
| Clock-pin slew, sign-off's `clocks` check at typical | 150 ps | 68 ps | 67 ps | 66 ps | 67 ps | 70 ps | 65 ps |
| Clock-pin slew, slow corner, `func` and `shift` (flow's final report) | none | 110.2 ps, 110.2 ps | 108.2 ps, 108.2 ps | 106.9 ps, 106.9 ps | 108.8 ps, 108.8 ps | 112.2 ps, 112.2 ps | 105.1 ps, 105.1 ps |
| Port skew | 300 ps (500 with macros) | 126 ps | 144 ps | 260 ps | 181 ps | 221 ps | 356 ps |
| Coverage, lines and branches | 90% | 99.9%, 99.6% | 99.7%, 99.5% | 99.7%, 99.5% | 99.7%, 99.5% | 99.7%, 99.5% | not measured: the bench fails its `core_reset` run at 7.233 ns (`signoff/pending`) |
| Mutants, all and control | 85%, 70% | 100%, 100% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | not measured, as coverage |
| DRC, LVS, routing, antennas | none | none | none | none | none | none | none |
| Pins and outline | as the base revision, and as release 1.0; the compact derivative at most 2,878,000 um2, aspect 1.7 to 2.1 | as release 1.0 | as the base revision | as the final revision | as the final revision | 2,310.72 x 1,243.62 um, 2,873,658 um2 (8.1% below the base revision's), aspect 1.86; the revisions' pin edges and order | as the final revision |
| Power, workload | release 1.1's own goal, 15% below release 1.0: 32.0 mW base, 32.5 mW final and compact; 36.5 mW in the speed grade, the final revision's scaled by the clock | 31.91 mW | 32.08 mW | 31.59 mW | 31.79 mW | 31.82 mW | 33.26 mW |
| Spare cells, reach from every standard cell | 150 um to each logic kind, 400 um to a flip-flop and a clock gate | 138.8 um, 368.9 um | 139.8 um, 318.8 um; the control-unit rule is missed (`signoff/pending`) | 139.0 um, 389.8 um; the control-unit rule is missed (`signoff/pending`) | 144.8 um, 386.9 um; the control-unit rule is missed (`signoff/pending`) | 125.3 um, 351.2 um | 158.8 um, 359.9 um; the reach to eight logic kinds is missed by up to 8.8 um and the control-unit rule is missed (`signoff/pending`) |
| Global route, gcell edges above the reserved capacity | fewer than release 1.0's 855, none by five tracks or more | 61, none by more than 2 | 378, 47 by five tracks or more (up to 9) | 72, none by more than 3 | 13, none by more than 2 | 477, 9 by five tracks or more (up to 7) | 44, none by more than 3 |

Setup is at the slow corner and hold at the fast corner, and the typical corner has rows of its own, with 5% OCV, 250 ps setup and 50 ps hold uncertainty, on extracted parasitics. Sign-off's extraction leaves fill out, so its slack is the slack without fill. The flow's final report extracts the filled layout with every fill shape as a wire of the ground net, which bounds floating fill from above, and gives the slack with fill (Specification, Metal fill). The plain sign-off runs include the kit's extra DRC rules, which a release run leaves out above 10,000 cells. Densities are read from each filled GDS by `make density-figures`, globally and as the least coverage of an 800 x 800 um window, which it takes as the density deck does, and the density runs judge the same GDS files against the deck.

The plan estimated about 31,000 placed cells. The first synthesis gave 47,064, mainly because the FFT's twiddle multipliers and the span extractor's gap ranking are larger than planned, and the specification corrects the planned size to that figure (Specification, Implementation figures). Release 1.1 synthesizes 45,072, since a bank behind a clock gate needs no multiplexer to hold its value. Layout then adds 16,779 cells to the base revision in release 1.2, 3,210 of them spare cells and their ties (run record Release 1.2). Sign-off's size check counts synthesized cells without buffers and ties (43,617 in release 1.7) against 1.5 times the locked 62,000.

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
| 1.7 | base, `ifc` | `c195e7d` | SIGNOFF PASS, also at the release bars; density run: TM2.c alone (`signoff/pending`) | [Release 1.7](runs/release_1_7.rst) |
| 1.7 | final, `ifc_final` | `c195e7d` | SIGNOFF PASS, also at the release bars; own spare check's control-unit rule missed and density run TM2.c alone (`signoff/pending`) | [Release 1.7](runs/release_1_7.rst) |
| 1.7 | final with metal change 1, `ifc_final_m1` | `c195e7d` | SIGNOFF PASS, also at the release bars, laid out anew; control-unit rule and TM2.c as the final revision | [Release 1.7](runs/release_1_7.rst) |
| 1.7 | final with metal change 2, `ifc_final_m2` | `c195e7d` | SIGNOFF PASS, also at the release bars, laid out anew; control-unit rule and TM2.c as the final revision | [Release 1.7](runs/release_1_7.rst) |
| 1.7 | compact derivative, `ifc_compact` | `c195e7d` | SIGNOFF PASS, also at the release bars; density run: TM2.c alone (`signoff/pending`) | [Release 1.7](runs/release_1_7.rst) |
| 1.7 | speed grade, `ifc_fast` | `c195e7d` | SIGNOFF OPEN: bench, coverage, mutants and gate-level under `signoff/pending`, and the same four fail at the release bars; not released | [Release 1.7](runs/release_1_7.rst) |

A release is built and judged by `make release` on a clean checkout of its commit, which stays buildable from that commit. Release 1.7's build took 254 minutes at `THREADS=8`, and its 30 runs gave 18 passes and 12 failures under listed rows, none otherwise (run record [Release 1.7](runs/release_1_7.rst)).

## Status

Release 1.7 mends what a restart does to a frame in flight. A write that sets `CONTROL.ENABLE` may now land at any point of a drain: the packer finishes the frame that it has begun to read, so every packet that reaches the egress FIFO is whole and every context packet is followed by the data packets that it announces, and only a frame whose record was still pending is dropped (Specification, Enable). The bench's `restart_drain` run lands restarts in a frame's data packets, in each cycle between its context packet and its first data packet, and in its last beats. It fails on the old RTL and passes on the RTL of all six configurations, and each configuration's own checks run it on the final netlist. The shift constraints and every configuration's port budget now ask for `scan_out` 20 ns after the launching edge, at the tester's strobe (an output delay of 30 ns; Specification, Scan port budgets). Since the mend changes the final revision's base layers, all six configurations are laid out anew by the whole flow from their RTL, metal changes 1 and 2 included (Metal-only changes, Changes laid out anew). The floorplan keeps the corner between D0's and H's pin edges free of cells, every layout goes through the ECO stage on its routed database with a margin of 0.15 ns, and the compact derivative's placer aims at a density of 0.69 (Specification, Outline and Timing closure; run record [Release 1.7](runs/release_1_7.rst)). The base revision, the final revision, both metal changes and the compact derivative give SIGNOFF PASS in their plain sign-off runs, with the kit's extra DRC rules, and at the release bars, pass their current density checks, and fail TM2.c alone in their density runs. The own checks pass but for the spare check's control-unit rule in the final revision and both changes, which stands in `signoff/pending`. The speed grade stays open on its bench rows.

The speed grade `ifc_fast` (`signoff/ifc_fast.toml`) runs the final revision's function with metal changes 1 and 2 at 138.24 MHz (7.233 ns) in the revisions' outline and pins, and reads `ID` as 0x49464306 (Specification, Speed grade). It is laid out by the whole flow with its own constraints, every macro clocked about 1.2 ns ahead of the registers that take its read data, and synthesis sized for 0.4 ns more setup uncertainty than layout and sign-off. Its layout of release 1.7 meets timing in every mode and corner in sign-off (setup +0.243 ns, hold +0.122 ns) and with the fill (+0.122 ns), draws 33.26 mW against its 36.5 mW goal, and passes DRC, LVS, routing and antennas (run record [Release 1.7](runs/release_1_7.rst); the grade's trials are in run record [Speed grade](runs/speed_grade.rst)). It is not signed off and not released: the bench's clock runs at 7.234 ns when asked for 7.233 ns, a reset edge of the `core_reset` run falls on a clock edge, and that run's failure stops coverage and mutants as well. Those rows, and metal change 2's `context_only` run, whose aim is tied to 8.138 ns, stand in `signoff/pending`. A trial that pipelined the FFT's rotators and word-delay butterflies was slower with the fill (-0.020 ns) and would have drawn about 2.4 mW more, and was not taken.

![Final layout of the speed grade](runs/ifc_fast_layout.png)

The speed grade's final layout from the release 1.7 build, drawn by `make fast-layout` like the base revision's picture above.

Release 1.6 delivers all five configurations filled (Specification, Metal fill; run record [Fill](runs/fill.rst)). A flow stage after the final database fills Metal1 to Metal5 and TopMetal1 by the kit's filler rules, with keep-outs around the clock, port, bus, 512-word read and setup-critical nets, and each configuration then meets every density rule of the kit but the global TopMetal2 minimum, which the chip owns and which stands in `signoff/pending`. Sign-off's extraction leaves fill out, which stands in `signoff/pending` as a limit of the command, so the flow's extraction with the fill as ground wiring gives the slack with fill, and the own check `fill-timing` fails on a negative slack there. The metal changes keep their revision's fill shape for shape on the layers that they leave alone and fill their own layers again. The cells and wiring of every configuration are those of release 1.5, byte for byte in the DEF once the fill is taken out. `make signoff` and `make release` now also run a density run and the own current density check of each configuration, and the bench finds where a disable lands from `ddc_ready`, which mends the race that release 1.5 listed.

In release 1.5 all five configurations passed sign-off from one clean build: the base revision (`ifc`, `signoff/ifc.toml`), the final revision with the Reed-Solomon parity of the context packet (`ifc_final`), its metal changes 1 (`ifc_final_m1`) and 2 (`ifc_final_m2`), and the compact derivative (`ifc_compact`, `signoff/ifc_compact.toml`). The base revision, the final revision and metal change 1 are the layouts of release 1.4, byte for byte, and the project's own checks pass on the four revisions and changes. Every plain sign-off run includes the kit's extra DRC rules, which found nothing, and the kit's density rules were run on every configuration's GDS (run record [Density and extra rules](runs/density.rst)). `make release` ran once from start to end and judged all fifteen runs against `signoff/pending`.

Metal change 2 is the final revision's second late change, on top of metal change 1. It adds a context-only mode: with `CONTROL` bit 2 set, each frame sends its context packet with frame status bit 5 set and no data packet, the bit being taken once a frame at the drop decision, and `ID` reads 0x49464305 (Parity, Metal change 2). In releases 1.5 and 1.6 it was made in Metal1 to Metal3 alone, on 15 spare cells of metal change 1's layout, by a stage that cut the touched nets on Metal3 and below and spliced in 45 new connections, with five masks new against metal change 1's (Metal-only changes, Keeping the upper masks; run record [Metal change 2 stage](runs/metal_change_2.rst); the change is drawn in [runs/ifc_final_m2_change.png](runs/ifc_final_m2_change.png)). Since release 1.7 it is laid out by the whole flow from its RTL, its two flip-flops are on the scan chains like every other register, and sign-off keeps the final revision's pins, pin order and outline.

The compact derivative has the final revision's function with metal change 1 in its RTL and reads `ID` as 0x49464304 (Parity, Compact derivative). It is laid out anew in 2,310.72 x 1,243.62 um, 8.1% below the base revision's area, at 57% utilization outside the macros, with the revisions' pins on the same edges in the same order (Specification, Compact derivative). D2 stands above D1 and the input band is 200 um, so that the macros no longer form a wall across the core, and the slots beside D1 carry routes only. Since release 1.5 those slots have no rows, so the grid drops no via stacks into them and no cell stands there, and in release 1.7 the global route has 9 gcell edges over the reserve by five tracks or more, along the south edge below D0 (48 in release 1.4; run record [Compact floorplan](runs/compact_floorplan.rst), t15). It meets every target of the requirements and its workload power goal, its placer aims at a density of 0.69, and its own checks pass, the spare check's control-unit rule included.

![Final layout of the compact derivative](runs/ifc_compact_layout.png)

The compact derivative's final layout from the release 1.7 build, with fill hidden, drawn like the base revision's picture above. The two dark slots beside D1 hold no rows.

Metal change 1 is the final revision's first late change. It adds `STATUS` bit 2, `OVERFLOW_SEEN`, and raises `ID` to 0x49464303 (Parity, Metal change 1). In releases 1.3 to 1.6 it was made in the metal and via layers alone, on six spare cells of one cluster beside the register block of the final revision's layout, with nine masks new against the final revision's (Metal-only changes, Metal change 1; the change is drawn in [runs/ifc_final_m1_change.png](runs/ifc_final_m1_change.png)). Since release 1.7 it is laid out by the whole flow from its RTL. The stages of both changes stay in the repository and run at commit `b046752`, release 1.6's commit, on that release's layouts; the current layouts have every spare cell unused.

Release 1.2 makes both revisions ready for a late change in the metal and via layers alone. The flow places 139 clusters of spare cells in the base revision and 140 in the final revision, fixed and kept from every repair, so that every standard cell lies within 150 um of a spare of each logic kind and within 400 um of a spare flip-flop and clock gate (Specification, Spare cells; Design review, Spare cells of release 1.2). The global route leaves 34 and 123 gcell edges above the reserved capacity, none by more than one track, against 2,071 and 1,144 in release 1.1, because P now faces south under a narrow band, the input band under D0 is 240 um, the scan-enable tree follows the registers, and the grid's via stacks no longer block the vertical tracks under every strap. The procedure for a change on these spares is in [Metal-only changes](doc/metal_change.rst). The spares cost 0.08 mW of workload power, and both revisions stay within release 1.1's power goals.

Release 1.1 lowered the workload power of both revisions by 16 to 18% (run record [Power of release 1.1](runs/power_release_1_1.rst)). Synthesis gates the clock of every register bank that has a timed enable, the FFT's flip-flop delay lines of stages 4 to 6 and the detector's map being filled are written through enables instead of shifting in every cycle (Design review, Power change of release 1.1), the placement keeps no buffers of its own, and every stage reads the cell Liberty that sign-off reads. The function at the ports is unchanged, and the locked testbench passes on both revisions.

The RTL was frozen at commit `029ee2e`, once the first full sign-off runs had called for no further change, with line and branch coverage above 90% (coverage has been part of CI since). The outline was fixed then from the measured cell area at 48% utilization, is kept in the generated `flow/outline.tcl`, and is among the locked limits. Release 1.1 changed two units' register structures for power after a design review, and release 1.7 mends the restart in the packer and the span extractor. The final revision's patch is applied to a copy of the base RTL and changes none of its files.

What is weak or left out:

- The speed grade's own spare check misses its reach to eight logic kinds by up to 8.8 um at two buffers on the south edge, and its control-unit rule at the ring node, so a metal change there would need a longer wire. Both stand in `signoff/pending`.
- The speed grade is not signed off. The bench makes its clock from half the period, 3.6165 ns, which its 1 ps precision rounds to 3.617 ns, while it keeps reset edges off the clock edges by the exact 7.233 ns; the guard holds only for the first 300 or so cycles, so any run of the bench at 7.233 ns can meet the drift at another seed. The grade therefore has no coverage or mutant figure of its own. Its RTL differs from metal change 2's by the `ID` alone.
- Metal change 2's `context_only` run aims its writes at 8.138 ns and cannot cross a decision at 7.233 ns, so the grade's context-only mode is checked only at 8.138 ns on its RTL.
- The speed grade's worst setup slack with the fill is +0.122 ns, at a twiddle register of the FFT's rotator 2. At the clock tree stage its macros are clocked 0.65 ns (H) to 1.24 ns (T) ahead of their capture registers against the 1.2 ns aimed at, and H, E0, S, F0, F1, E1 and P stand only 0.65 to 0.94 ns ahead.
- The speed grade's views carry a wider clock insertion than the revisions' (1.15 to 3.01 ns at the slow corner), since the macros are clocked ahead, and sign-off's port skew with the macros is 356 ps against the 500 ps allowed (Integration notes, Speed grade).
- The restart run never lands a restart on a frame whose record is only pending, which the packer then drops without counting it, because with the sink always ready the packer is never a frame behind. No frame is refused by the drop rule around a restart, no restart is aimed inside a context packet or at a frame that the packer is still measuring, and every aimed frame has the same 16 spans. The run is one seed in sign-off and in the own checks.
- Metal changes 1 and 2 are laid out anew in release 1.7, so a chip that carries them takes every mask new. Their metal-only stages name nets of release 1.6's layouts and run only at commit `b046752`; a metal-only change on release 1.7's layouts needs its gate list worked out again from those layouts (Metal-only changes, Changes laid out anew).
- The final revision's global route leaves 47 gcell edges five tracks or more over the reserve, up to nine, in the corner between D1's and D2's pin edges, and the compact derivative's leaves 9, up to seven, along the south edge below the east end of D0. Both miss the target of none by five tracks, though the detailed router left no violation. Keeping the D1 corner free of cells as well moved the congestion and cost four configurations their setup slack with the fill (run record Release 1.7).
- The fill took 0.09 to 0.11 ns from the worst setup paths of release 1.7's first layouts, so the ECO stage aims at 0.15 ns without the fill. Metal change 2 keeps the least setup slack with the fill, +0.061 ns.
- The compact derivative's placer aims at 0.69 instead of 0.68 because at 0.68 the channel between E1 and F1 held 75.4% of its free area, against the floorplan check's 75%; the choice rests on placements of one netlist (run record Release 1.7).
- In the compact derivative the 512-word reads keep positive slack but lose much of their margin, and no flow step places their capture registers at the macros' pin edge (Design review, Compact derivative, C7).
- In release 1.7's build a plain sign-off run, with the kit's extra DRC rules, took 36 to 40 minutes against 21 to 23 for a release run, which leaves them out; the extra rules run mostly in one deck on one core, and the density runs add 10 to 12 minutes each in the light lane.
- The release 1.7 build peaked at 33.1 GB of the machine's 47.2 GB, with at most two plain runs at once beside one light lane (run record [Release 1.7](runs/release_1_7.rst)). A plain run peaked at up to 18.1 GB, so two of them and a density run would reach about 45 GB if their peaks met.
- Sign-off's extraction leaves fill out, so its timing is the timing without fill. A second try after release 1.6 found the same: sign-off's parasitics of all five configurations, read from databases with their whole fill, equal release 1.5's without fill in all but the date in their header, and a third try on release 1.7's base revision found the parasitics of its DEF without fill equal to those of the release build's plain run with 318,263 fill shapes (run record [Fill](runs/fill.rst)). The flow's extraction with every fill shape as a wire of the ground net stands in at the slow, typical and fast corners of both modes (own check `fill-timing`, row `fill_extraction` in `signoff/pending`, whose reason starts with 'tool:'). Release 1.6's own make timed the fill at the slow and fast corners only; the typical corner was timed after the release, on copies of its final stages. Grounded fill bounds floating fill from above.
- The compact derivative's global Metal2 density is 35.17% against the kit's 35% minimum in release 1.7's layout (`make density-figures`), the least margin of any density rule in any configuration. The fill fills about half of the free Metal2 between wires that a 1 um shape could reach, because its shapes lie on a grid (run record [Fill](runs/fill.rst)).
- The fill keep-outs are 1 um on Metal4 to TopMetal1 but 0.6 um on Metal1 to Metal3, whose densities leave no more. Since release 1.6 they also cover the router's patches, which the own check `fill-distance` measures, and metal change 2 keeps the bus nets of metal change 1, which its own query missed; on copies of release 1.6's layouts the least distance rose from 0.42 to 0.60 um, and the compact derivative's Metal2 fell to 35.05% in the density deck. The compact derivative's hold with the fill at a bus output fell from +0.131 to +0.118 ns in `shift`, since the mean clock arrival that the port budgets count from came 14 ps later, and its setup with the fill from +0.030 to +0.029 ns (run record [Fill](runs/fill.rst)). Release 1.7 carries it.
- The current density check bounds each signal net with the larger of sign-off's capacitance, which leaves fill out, and the flow's slow-corner extraction with the fill as ground wiring. Grounded fill is an upper bound, not the floating fill's own capacitance. The worst bound is 0.645 of the limit at 122.88 MHz, on a `scan_enable` net of the final revision, and 0.695 at 138.26 MHz in the speed grade (Integration notes, Current density).
- The block's clock insertion with the fill at the slow corner spans 1.86 to 2.91 ns in the revisions, the changes and the derivative and 1.15 to 3.01 ns in the speed grade, which the chip's tree must balance (Integration notes, Clock insertion).
- The static IR drop is fed at modelled crossings with the chip's TopMetal2 straps every 100 um, not at the chip's real grid, which does not exist yet. The flow's own drop report holds the propagated activity at the random-data rate instead of reading the workload's (run record [Static IR drop, flow against sign-off](runs/ir_drop.rst)).
- A bench holds twelve runs at most, so the restart run (`+test=restart_drain`) and the changes' own runs (`+test=overflow_seen`, `+test=context_only`) are sign-off's extra benches, which count for coverage and mutants in a plain run but not at the release bars. The project runs them itself on the patched RTL in CI and on the change's netlist in the change's own checks. The bench cannot place a restart and an overflow count in one core cycle, so the rule that the count wins is not simulated. The context_only run checks the mode's drop check 7 beats (12 with parity) away from the exact boundary, and runs no overflow frame and no ring reset in the mode.
- The bench tells where a disable landed from `ddc_ready`, which must fall in the cycle after it. Where `ddc_ready` is already low because the history is full, the cycle cannot be told, and a read due in that stretch is judged by whether its frame comes out. No run disables the block with a full history.
- The final revision's backpressure run failed its own stimulus check at seeds 24 and 26 under sign-off's simulator, because it ended without a steady frame of more than 257 beats. This is fixed in the bench of the parity patch, which now switches the signal to the chirp after the parity toggles, and seeds 21 to 30 pass on the final revision, metal change 1 and the compact derivative (run record [Backpressure run at other seeds](runs/backpressure_seeds.rst)). No seed beyond 30 was tried.
- The spare clusters sit in fixed places chosen before the timed placement, and a few stand in the channels beside P where no free place was near. The reach is measured between cell centres, and the farthest cell of the final revision lies 141.7 um from a spare of one logic kind against 150 um. A spliced NAND2 on the packer's worst path (0.38 ns of slack in release 1.1) needs the cluster's buffer to fit.
- The worst setup paths of the base and final revisions are in the FFT's stage 6 rotator, and those of metal change 2 in stage 4, which has the least slack with the fill of any configuration at 8.138 ns (+0.061 ns).
- The grid's two cut columns at each crossing of a rail and a strap raised the static drop from 0.035% to 0.111%, far inside the 3% limit. Sign-off does not judge current density, and the project's own check holds the grid, the SRAM supply pins and the signal nets to the kit's average limits (Integration notes, Current density). The limits are the LEF's per-width values, which are below the Process Specification's limits for narrow Metal1 to Metal5 lines, and the signal nets are held by their one-way average charge, since the kit gives no RMS or peak limit.
- Most of the remaining workload power is clocked or accessed whenever the FFT runs or in every cycle: the SRAM delay lines D0 to D2 (6.2 mW), the aggregation stages (2.7 mW), the clock tree's trunk, and the FFT's pipeline registers. The configuration registers (0.6 mW) get no clock gate, because their writes come across the ring crossing under a timing exception. The 1,017 clock gates that synthesis adds serve four or five registers each and draw 0.64 mW.
- The clock gates add a gate and a buffer level to most branches of the tree, and the base revision's clock insertion at the slow corner is 1.99 to 2.71 ns with the fill, which the chip's tree must balance (Integration notes, Clock insertion).
- Synthesis reads its own constraints, `constraints/synth.sdc`, which time `test_mode` and the reset pins as inputs where the functional constraints hold and bound them. With the functional constraints it gates no register (run record Power of release 1.1).
- In release 1.7 the final revision, both metal changes and the compact derivative each leave one control mutant alive, the parity encoder's clear on a start without a block, which the packer never raises and which is therefore equivalent at the ports. The survivors of earlier runs were equivalent at the ports as well; the arguments are in the run record [Surviving mutants](runs/mutants.rst).
- The final revision adds 2.2% to the synthesized cells and reaches 49.1% utilization at the floorplan, against the requirements' estimate of 8% more logic and about 52%.
- Sign-off judges no Liberty view of the block, since the block has no level above it here (Integration notes, Timing models).

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design, bench, coverage and mutant checks, the restart run on the base RTL and its bad input, the benches of the final revision, of metal changes 1 and 2 and of the compact derivative with the changes' own runs, their bad inputs and the restart run, synthesis and layout through placement with the flow's own checks, the floorplan check and its bad input, the spare-cell check and its bad inputs on the placed design, the early sign-off of the placed design in both modes, the equivalence of the placed netlist with the RTL, the compact derivative through placement with the floorplan check, the speed grade's twelve bench runs and its restart run at 7.233 ns and its synthesis and placement with the floorplan check, and the release's judgment of the runs on a failure whose pending row is left out. It ends with a line `ci: N passed, M failed`.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist, `build/ifc/synth/ifc.v` |
| `make place` | floorplan, grid, scan, placement |
| `make final gds views` | clock tree, routing, final DEF and netlist, metal fill and the filled DEF, GDS, LEF, Liberty of both modes, SPEF and SDC, the last three with the fill counted as ground wiring |
| `make signoff` | all six configurations from a clean build: the six layouts side by side, each by the whole flow, with views and pictures; then each configuration's plain sign-off run with the kit's extra DRC rules, its current density check, its own checks and its density run, in phases planned from the runs' measured peaks to at most 40 GB, at most two plain or release runs beside one light lane; it runs on after a failure, prints every verdict line with each run's memory peak and the machine's, and fails only on a failure that `signoff/pending` does not list |
| `make release` | the same, then the sign-off command's release bars on all six, with thirty verdict lines |
| `make verdicts` | the judgment of a build's verdict logs against `signoff/pending`, as `make release` ends |
| `make final-signoff` | the final revision alone: copy, layout, sign-off and own checks |
| `make m1-signoff` | metal change 1 alone: the patched copy, its layout by the whole flow in the revisions' outline and pins, sign-off, and the own checks with the change's `overflow_seen` run and the restart run on its final netlist |
| `make m2-signoff` | metal change 2 alone: the patched copy, its layout by the whole flow in the revisions' outline and pins, sign-off, and the own checks with both changes' own runs and the restart run on its final netlist |
| `make m2-bench` | metal change 2's twelve bench runs as sign-off runs them, then its `overflow_seen` and `context_only` runs, and the `context_only` run on metal change 1's RTL, where it must fail |
| `make restart-rtl` | the bench's `restart_drain` run on the base RTL, which sign-off counts as an extra bench; `make restart-bad` must see it fail on the base RTL with the restart as it was before release 1.7 (`tests/cases/restart_unmended.patch`), and `make final-restart`, `m1-restart`, `m2-restart`, `compact-restart` and `fast-restart` run it on each configuration's RTL |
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
