# facc: force accumulator

`facc` is the force accumulator of one quadrant of a molecular-dynamics node
ASIC. It takes up to four pair results and one fixed-point import word a cycle,
converts the binary32 forces and energies to 64-bit two's complement fixed point
at a programmable scale, and adds them into per-atom sums held in SRAM, so every
sum is exact and independent of the order of arrival. A read-and-clear drain
streams the sums to the integrator, and an AHB-Lite slave on the fabric clock
holds the scales, commands, flags and counters. The block is implemented flat on
ASAP7 at 709 ps (1.41 GHz) at SS, 0.63 V, 100 C, with `NUM_BANKS = 5`: 640 atom
slots in 20 `fakeregfile_128x64` macros.

![layout of facc: five bank columns, each with four macros on either side of its channel](doc/images/facc_layout.png)

The picture shows the final layout of the current commit without the M6 to M9 supply mesh: the macro walls, the five bank channels and the lower signal layers.

**Status: not signed off.** The open items are listed in `signoff/pending` and
in the table below.

## RTL freeze

The RTL and the outline were frozen at commit 92e6078 with `NUM_BANKS = 5`: die
278.10 x 140.40 um (39,045 um2), core 273.78 x 136.08 um (37,256 um2). One change
has followed, for a sign-off finding (the reset synchronizer's test-mode bypass,
see the plan's section RTL freeze). The outline is unchanged.

## Targets and results

Figures come from the whole sign-off run on the layout that make builds at commit
3018515 (excerpts in `runs/signoff_second.rst`), from the project's own checks on
the same final netlist, and from the testbench. Later commits move `rst_core_n`
and repair the capture paths at the ECO stage; their layout has been judged only
by the sign-off slack, electrical and crossing checks, as `runs/capture_reset_paths.rst` records.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 709 ps | at 3018515: met in func and scan_shift at every corner, scan_capture missed by 187 ps at SS on paths from `rst_core_n`. At the current commit: 61 of 63 slack items pass, func and scan_capture miss by 2.9 ps at SS on 6 import endpoints (listed) | sign-off slack |
| electrical limits | slew at most 320 ps | at 3018515: 5 pins over at SS (worst 413 ps). At the current commit: 3 pins over at SS (worst 410 ps), 1 at TT (listed) | sign-off electrical |
| OCV and uncertainty | 5%, 21 ps setup, 8 ps hold | in the SDC | sign-off sdc |
| sustained throughput | at least 0.65 updates per bank per cycle | 0.737 | testbench `test=sustained`, sign-off bench |
| SLVT share | at most 35% of cells | 7.06% (7,805 of 110,540) | `make check-slvt` |
| flops behind clock gates | at least 92% | 96.03% (29,713 of 30,941) | `make check-gating` |
| idle power | at most 15% of full load | 8.8% (10.02 of 114.42 mW standard-cell power, TT, routed parasitics) | `make check-power` |
| quarter-load power | at most 40% of full load | 32.2% (36.82 of 114.42 mW) | `make check-power` |
| macro power | 3.0 mW each at full rate, 0.15 mW idle | 56.6 mW sustained, 14.4 mW quarter, 3.0 mW idle for 20 macros, by that model | `make check-power` |
| static IR drop per rail | at most 2.4% at the sustained workload (3% at 1.25 times) | 1.38% on VDD (9.66 mV), 1.34% on VSS (9.40 mV), with the bump map as sources | sign-off ir |
| scan | 32 chains, shift through every chain | 32 chains, 30,937 flops (lengths 161 to 993), 2,919 shifted bits correct on the final netlist | `make check-scan` |
| no unknown control output after reset | none | none, on RTL and the final netlist | `make check-reset-x` |
| MBIST | passes in simulation on the final netlist | passes, with the macro fault found | sign-off gatesim |
| routing | no violation | 0 router markers; sign-off routing, DRC and LVS pass | sign-off routing, drc, lvs |
| reset and clock crossings | every crossing listed with its scheme | pass | sign-off crossings |
| equivalence | final netlist equal to synthesis and RTL | equal to synthesis (sign-off equiv) and to the RTL (sign-off rtl, and the project's own proof) | sign-off equiv and rtl, `make equivalence` |
| coverage, mutants | 90% lines and branches; mutants caught as the specification's limits require | 99.8% lines, 99.5% branches; sign-off mutants pass, with survivors 6, 21 and 108 | sign-off coverage and mutants |

The whole run at 3018515 passed 25 checks and failed slack, electrical, crossings
(a stale pending row, since removed) and record (`runs/signoff.csv` has no row until
a whole run is made with `--record`). The two multicycle paths of `test_scan_en` in
the constraints have no proof or testbench assertion yet. The DRC check ran the deck on 84 of the die's 420 windows, as the sign-off
command samples it. The macro view is typical only, so macro paths, macro power
and IR drop are estimates. The design is not signed off.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | interface specification: ports, bit order, registers, resets, where requests meet, pin order |
| `doc/plan.rst` | design plan: structure, pipeline, clocking, crossings, size, throughput, floorplan, power grid |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | integration notes for the chip team |
| `runs/table.rst` | every run of the flow with its figures, and a record of each run that decided something |
| `tools/README.rst` | the synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs |

## Building

The project needs the installed design tools named in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator and the `signoff` command, which is the project's sign-off.

| command | result |
|---|---|
| `make check` | the landing checks: function (bench, coverage, mutants), the flow at full size through detailed routing, the early constraint check, the routed layout's checks, equivalence and the floorplan rules. This is the test command that CI runs. |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow's stages, each saving its database under `build/facc/` |
| `make views` | the hand-off views in `build/facc/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode, the pin order and scan chain files, and the power reports of the idle, quarter and sustained runs with their activity |
| `make model-check` | the Liberty models' setup and clock-to-output figures against the routed design at each corner |
| `make signoff` | every stage from a clean checkout to GDS, then the whole `signoff run` and the project's own checks |

`build/` is not committed. A stage is redone when the content of its inputs
changes, so `make` rebuilds every result from committed files.
