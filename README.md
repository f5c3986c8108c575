# IF spectral-occupancy compressor (`ifc`)

The block is the sending half of a satellite gateway's spectrum link. It transforms overlapping 512-sample windows of 16-bit complex samples from the DDC, decides for every bin whether the band is occupied, and sends only the occupied runs of bins as block-scaled 12-bit I/Q in VITA 49.2 packets over a 64-bit AXI4-Stream port. A byte-wide register ring configures it, and the neighbouring channel's 144-bit aggregation bus passes through two register stages. It is one flat level in IHP SG13G2 at 122.88 MHz with eleven SRAM macros.

![Routed layout](runs/ifc_layout.png)

## Targets and results

Figures are from the sign-off run of commit `COMMIT` (run record [First sign-off](runs/signoff_first.rst)) unless the row says otherwise.

| Target | Limit | Measured |
|---|---|---|
| Clock, `func` | 8.138 ns (122.88 MHz) | setup slack +0.496 ns at the slow corner with 5% OCV and 250 ps uncertainty |
| Clock, `shift` | 50 ns | setup slack +1.875 ns |
| Hold, both modes | 0 ns | +0.140 ns at the fast corner |
| Throughput | one transform per 512 cycles | 512 cycles (`bench_transform_cycles`) |
| Latency | 1,800 cycles | 1,525 cycles (`bench_latency_cycles`), 16-span frames included |
| Static IR drop | 3% per rail | 0.033%, fed where the chip's TopMetal2 straps cross the TopMetal1 straps |
| Utilization | 48% | 47.1% at placement (floorplan check) |
| Cells | 93,000 synthesized (1.5 x 62,000) | 47,064 synthesized, 59,522 placed |
| Clock slew at typical | 150 ps | 71 ps |
| Port skew | 300 ps (500 with macros) | 240 ps |
| Coverage | 90% of lines and branches | 99.9% and 99.6% |
| Mutants | 85% of all, 70% of control | 86.7% and 100% |
| DRC, LVS, routing, antennas | none | none (kit's extra rules left out, as at a release) |
| Power, workload | | 37.7 mW |

## Status

STATUS

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off command's lock, design, bench and mutant checks, synthesis and layout through placement with the flow's own checks, the floorplan check and its bad input, the early sign-off of the placed design in both modes, and the equivalence of the placed netlist with the RTL. It ends with a line `ci: N passed, M failed`.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesized netlist, `build/ifc/synth/ifc.v` |
| `make place` | floorplan, grid, scan, placement |
| `make final gds views` | clock tree, routing, final DEF and netlist, GDS, LEF, Liberty, SPEF and SDC |
| `make signoff` | everything above from a clean build, the sign-off command, and the project's own checks |
| `make signoff-own` | scan shift simulation, four-state simulation, bus stages, TopMetal2, pin sides and positions |

`build/` is a link to a folder outside the checkout, made by hand (`ln -s /var/cache/ifc-build build`), or a plain folder.

The project needs the machine's `signoff` command (sign-off), OpenROAD and KLayout, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that synthesize, place and route, simulate and check equivalence are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst): function, frame schedule, arithmetic, memories, floorplan, clocks, resets and the implementation figures.
- [Interface](doc/interface.rst): ports, packet formats, the ring protocol and the register map.
- [Parity](doc/parity.rst): the Reed-Solomon parity of the final revision.
- [Design review](doc/design_review.rst): findings on the plan, their fixes and the tests that cover them.
- [Integration notes](doc/integration.rst): what chip integration must provide and may rely on.
- [Runs](runs/runs.rst): every run that decided something.
