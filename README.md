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

![layout of facc: macros in blue along the south half, the five bank channels between them, the north band of standard cells under the pins](doc/images/facc_layout.png)

The picture shows the floorplan and placement of the closing layout (commit b622c74),
without wires: the 20 macros in five bank columns along the south half, the bank
channels between the macro pairs, and the north band of port, drain, AHB and control
logic under the 1,230 north pins.

**Status: not signed off.** The closing whole sign-off run (commit b622c74) passed 26
checks and failed two: slack, by 0.125 ps at SS on one port path, and clocks, on the
port skew at SS of 52 registers (45.3 ps against 35.45 ps). The slack miss is closed on
the current layout by a scripted ECO step and a sign-off run of slack and electrical
alone; the port skew is open, and no whole run has been made on the current layout. The
misses are listed in `signoff/pending`.

## RTL freeze

The RTL and the outline were frozen at commit 92e6078 with `NUM_BANKS = 5`: die
278.10 x 140.40 um (39,045 um2), core 273.78 x 136.08 um (37,256 um2). One change
has followed, for a sign-off finding (the reset synchronizer's test-mode bypass,
see the plan's section RTL freeze). The outline is unchanged and stands in the locked
limits as a goal.

## Targets and results

Figures come from the closing whole sign-off run, `make signoff` in a fresh clone at
commit b622c74 with `--record` (its row is `runs/signoff.csv`, its excerpts
`runs/signoff_closing.rst`), from the project's own checks on the same final netlist,
and from `make views` on the same layout. The current commit adds one LVT swap on that
layout, judged by sign-off slack and electrical alone.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 709 ps | b622c74: 61 of 63 slack items; func and scan_capture miss by 0.125 ps at SS on `drain_ready` to `u_drain.busy`, every other path met (accumulate loop +14.1 ps, import inputs +3.5 ps, macro read +83.8 ps); hold +7.9 ps at FF. Current commit: 63 of 63 | sign-off slack |
| clock tree and port skew | port registers within 5% of the period of the mean at every corner | b622c74: 22 of 24; at SS 52 registers up to 45.3 ps after the mean (limit 35.45 ps) | sign-off clocks |
| electrical limits | slew at most 320 ps | met at every corner (19 of 19) at b622c74 and at the current commit | sign-off electrical |
| OCV and uncertainty | 5%, 21 ps setup, 8 ps hold | in the SDC | sign-off sdc |
| sustained throughput | at least 0.65 updates per bank per cycle | 0.737 | testbench `test=sustained`, sign-off bench |
| SLVT share | at most 35% of cells | 7.88% (8,863 of 112,494) | `make check-slvt` |
| flops behind clock gates | at least 92% | 96.03% (29,713 of 30,941) | `make check-gating` |
| idle power | at most 15% of full load | 8.1% (9.26 of 114.24 mW standard-cell power, TT, final SPEF); 9.0% by the check's own extraction | `make views`, `make check-power` |
| quarter-load power | at most 40% of full load | 31.4% (35.82 of 114.24 mW); 32.1% by the check's own extraction | `make views`, `make check-power` |
| macro power | 3.0 mW each at full rate, 0.15 mW idle | 56.6 mW sustained, 14.4 mW quarter, 3.0 mW idle for 20 macros, by that model (estimates) | `make views` |
| static IR drop per rail | at most 2.4% at the sustained workload (3% at 1.25 times) | 1.50% on VDD (10.5 mV), 1.46% on VSS (10.2 mV) at 175 mW; 1.88% and 1.82% at 1.25 times | sign-off ir |
| scan | 32 chains, shift through every chain | 32 chains, 30,937 flops (lengths 161 to 993), 2,919 shifted bits correct, and again after a capture with the scan enable's idle cycles asserted | `make check-scan` |
| no unknown control output after reset | none | none, on RTL and the final netlist | `make check-reset-x` |
| MBIST | passes in simulation on the final netlist | passes, with the macro fault found | sign-off gatesim |
| routing | no violation | 0 router markers; sign-off routing, DRC and LVS pass | sign-off routing, drc, lvs |
| reset and clock crossings | every crossing listed with its scheme | pass (17 of 17) | sign-off crossings |
| equivalence | final netlist equal to synthesis and RTL | equal (sign-off equiv and rtl, and the project's own proof) | sign-off equiv and rtl, `make equivalence` |
| coverage, mutants | 90% lines and branches; mutants caught as the specification's limits require | 99.8% lines and branches; sign-off mutants pass, 30 of 30 caught with the extra bench, survivor 108 (equivalent) by the design's own bench | sign-off coverage and mutants |

The DRC check ran the deck on 84 of the die's 420 windows, as the sign-off command
samples it. The macro view is typical only, so macro paths, macro power, total power and
IR drop are estimates. The own power check, which extracts its own parasitics, reads
19% less standard-cell power than `make views` with the final SPEF; the cause was not
found.

### Closed in this round

- Import setup at SS: the flow's two-corner sessions take a port reference register on
  the pessimistic side of the mean at each corner, read the extracted wires before the
  constraints, and rebuild the hold buffers of late input paths from SLVT cells. The
  import inputs went from -2.9 ps to +3.5 ps at sign-off (`runs/import_setup.rst`).
- Slew: the ECO repairs on extracted wires and sizes up any driver still over a limit;
  no pin is over at any corner (`runs/eco_limits.rst`).
- Exceptions: the two-cycle path of `test_scan_en` is asserted in the testbench (static
  low in every functional run) and in the scan simulation (no clock edge within one core
  period of an enable change, seen to fail without the idle cycle); the protocol is in
  the integration notes.
- Mutants 6, 21 and 110 are caught by new tests; 108 is argued equivalent in the plan,
  section Mutants left alive.
- Record: the closing run wrote `runs/signoff.csv`.

### Open

- Port skew at SS (sign-off clocks): 52 registers up to 45.3 ps after the mean. Not yet
  attempted.
- The current layout (LVT swap) has had slack and electrical only; a whole run on it is
  needed for sign-off.
- The power check and `make views` disagree on standard-cell power by 19%.
- The landing checks (`.ci/run`) were measured only in part, see Building.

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

The landing checks took 3,624 s in CI when every step ran in turn. They now run the
function checks (four jobs) beside the flow and the layout checks beside equivalence and
the floorplan rules. A rehearsal of `.ci/run` in a fresh clone with an empty HOME, run
beside the closing sign-off, measured the flow at 1,282 s with the function checks
(561 s, passed) beside it, equivalence at 52 s and the floorplan rules at 46 s (the early check, run apart on the
current layout at two jobs, took 829 s and passed); a memory
guard then stopped its layout checks six minutes in, to protect the sign-off run, so the
whole time was not measured: it is at least 23 minutes plus the layout checks.

`make signoff SIGNOFF_ARGS=--record` writes the run's row of `runs/signoff.csv`, which
is then committed.

`build/` is not committed. A stage is redone when the content of its inputs
changes, so `make` rebuilds every result from committed files.
