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

The picture shows the floorplan and placement of the final layout, without wires: the
20 macros in five bank columns along the south half, the bank channels between the
macro pairs, and the north band of port, drain, AHB and control logic under the 1,230
north pins. It was drawn from the layout of commit 5e99975, whose final DEF is the one
that every later whole run rebuilt (sha256 83d57544).

## Release 1.0

**Release 1.0, signed off.** Its figures come from commit 12ce57e; the release commit,
tagged `v1.0`, adds only documents to it. Two whole runs of 12ce57e, each in a fresh
clone with an empty build folder, ended SIGNOFF PASS:

- the recorded run, `make signoff SIGNOFF_ARGS=--record`: `SIGNOFF PASS facc: 28
  passed` (`runs/signoff_pass.rst`);
- the release run, `make signoff SIGNOFF_ARGS=--release` in a second clone:
  `SIGNOFF PASS facc: 29 passed`, its figures equal to the record, 7,634 s
  (`runs/signoff_release.rst`).

Every own check and `make equivalence` passed on the same final netlist, every view of
`make views` built in the second clone, and every row of the design review names the
check of the release run that covers it, all passed. `signoff/pending` is empty.

## RTL freeze

The RTL and the outline were frozen at commit 92e6078 with `NUM_BANKS = 5`: die
278.10 x 140.40 um (39,045 um2), core 273.78 x 136.08 um (37,256 um2). One change
has followed, for a sign-off finding (the reset synchronizer's test-mode bypass,
see the plan's section RTL freeze). The outline is unchanged and stands in the locked
limits as a goal.

## Targets and results

Figures come from the whole sign-off runs of commit 12ce57e, `make signoff` in a fresh
clone with `--record` (its row is `runs/signoff.csv`, its excerpts
`runs/signoff_pass.rst`) and again in a second fresh clone with `--release`
(`runs/signoff_release.rst`), which gave the same figures, from the project's own checks on the same final netlist (run
beside it by `make signoff`), and from `make views` of the same layout (final DEF sha256
83d57544, the same in the runs of 5e99975 and 12ce57e).

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 709 ps | 63 of 63 slack items; setup WNS +2.0 ps at SS in func and scan_capture (`drain_ready` to a drain clock gate's enable), TNS 0; accumulate loop +9.6 ps, macro read +92.3 ps, crossings +98.3 ps; hold +24.1 ps at SS, +4.6 ps at FF | sign-off slack |
| clock tree and port skew | port registers within 5% of the period of the mean at every corner | every register within -18.7 and +27.7 ps of the mean at SS (limit 35.45 ps), -14.7 to +20.9 ps at FF; clock slew 40.6 ps at TT (limit 60) | sign-off clocks (24 of 24) |
| electrical limits | slew at most 320 ps | met at every corner (19 of 19) | sign-off electrical |
| OCV and uncertainty | 5%, 21 ps setup, 8 ps hold | in the SDC | sign-off sdc |
| sustained throughput | at least 0.65 updates per bank per cycle | 0.737 | testbench `test=sustained`, sign-off bench |
| SLVT share | at most 35% of cells | 8.01% (9,017 of 112,627) | `make check-slvt` |
| flops behind clock gates | at least 92% | 96.03% (29,713 of 30,941) | `make check-gating` |
| idle power | at most 15% of full load | 8.1% (9.32 of 114.73 mW standard-cell power, TT, final SPEF); 8.2% by the check's own extraction | `make views`, `make check-power` |
| quarter-load power | at most 40% of full load | 31.4% (36.01 of 114.73 mW); 31.5% by the check's own extraction | `make views`, `make check-power` |
| macro power | 3.0 mW each at full rate, 0.15 mW idle | 56.6 mW sustained, 14.4 mW quarter, 3.0 mW idle for 20 macros, by that model (estimates) | `make views` |
| static IR drop per rail | at most 2.4% at the sustained workload (3% at 1.25 times) | 1.42% on VDD (9.97 mV), 1.37% on VSS (9.58 mV) at 175 mW; 1.78% and 1.71% at 1.25 times | sign-off ir |
| scan | 32 chains, shift through every chain | 32 chains, 30,937 flops (lengths 161 to 993), 2,919 shifted bits correct, and again after a capture with the scan enable's idle cycles asserted | `make check-scan` |
| no unknown control output after reset | none | none, on RTL and the final netlist | `make check-reset-x` |
| MBIST | passes in simulation on the final netlist | passes, with the macro fault found | sign-off gatesim |
| routing | no violation | 0 router markers; sign-off routing, DRC and LVS pass | sign-off routing, drc, lvs |
| reset and clock crossings | every crossing listed with its scheme | pass (17 of 17) | sign-off crossings |
| equivalence | final netlist equal to synthesis and RTL | equal (sign-off equiv and rtl, and the project's own proof) | sign-off equiv and rtl, `make equivalence` |
| coverage, mutants | 90% lines and branches; mutants caught as the specification's limits require | 99.8% lines and branches; sign-off mutants pass, survivor 108 (equivalent, see the plan) by the design's own bench | sign-off coverage and mutants |

The DRC check ran the deck on 84 of the die's 420 windows, as the sign-off command
samples it. The macro view is typical only, so macro paths, macro power, total power and
IR drop are estimates. The worst setup paths (the drain's stall to its clock gates'
enables, +2.0 ps, and the accumulate loop, +9.6 ps) lie within 10 ps of zero; the
port-skew window leaves the drain's gates no later clock than they have.

### Closed in this round

- Release 1.0: the second fresh-clone `make signoff` with the release bars ended
  SIGNOFF PASS (`runs/signoff_release.rst`); the design review ties each row to it;
  tag `v1.0`.
- A whole run passes: `make signoff` of commit 12ce57e from a fresh clone ended
  SIGNOFF PASS, recorded, with `make check-slvt`, `check-gating`, `check-power`,
  `check-scan`, `check-reset-x` and `make equivalence` passing on its final netlist
  (`runs/signoff_pass.rst`).
- Port skew (sign-off clocks): the tree is built from SLVT clock gates, gates whose
  registers land far from the mean move to another tree net, and the tree is kept from
  every later repair; the routed repair may delay a capture branch only within 28 ps of
  the mean (32 ps in a second pass), and a Vt trim evens out the branches past 22 ps.
  At SS the registers went from 52 over the limit (worst +45.3 ps) to none (worst
  +27.7 ps) with slack still met (`runs/port_skew.rst`).
- The last repair round sizes no cell down, after one that did left a register output
  at 401 ps of slew; drivers over a limit are sized again after it.
- Power check: its own extraction never reached the power report, which counted pin
  loads alone (the 19% gap of the closing run). It now reads the extraction back and
  fails when drivers lack wires, seen to fail on a SPEF with one net
  (`runs/power_check.rst`); it now reads 1.6% below `make views`.
- Timing models re-checked on the final layout: 69 arcs within 2.8 ps
  (`runs/timing_models.rst`); integration notes carry its clock arrivals, power and
  IR drop.
- Landing checks: the early check failed in CI on the macro's Liberty, which the
  placement step did not yet write; the placement step now writes it (12ce57e), and
  the early check then passed on a fresh clone's placement in 872 s at two jobs.

### Open

- Weaknesses: the drain's stall paths (`drain_ready` to the drain clock gates'
  enables, +2.0 ps) and the accumulate loop (+9.6 ps) lie within 10 ps of zero at SS;
  the port-skew window leaves the drain's gates no later clock. Macro timing, macro
  power, total power and IR drop rest on the macro's typical-only view and are
  estimates. DRC ran on 84 of 420 windows, as the sign-off command samples it.
- The landing checks' time with the early check beside the flow is not yet measured
  in a passing CI run; the CI run of 320898b ran every step in 2,062 s, with the early
  check failing after 20 s on the missing Liberty.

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

The landing checks ran every step in 2,062 s in the CI run of commit 320898b, whose
early check failed after 20 s on the macro's missing Liberty (fixed in 12ce57e; on a
fresh clone of 12ce57e that check took 872 s at two jobs, beside the flow's 1,017 s).
They run the function checks (four jobs) beside the flow, the early constraint check
(two jobs) beside the flow from the placement on, and the routed layout's checks beside
equivalence and the floorplan rules. Before the early check moved beside the flow they
took 2,328 s (commit fc4d7a6).

`make signoff SIGNOFF_ARGS=--record` writes the run's row of `runs/signoff.csv`, which
is then committed. `make signoff SIGNOFF_ARGS=--release` applies
the release bars and compares the run's figures with that row; the sign-off command
refuses the two options in one run.

`build/` is not committed. A stage is redone when the content of its inputs
changes, so `make` rebuilds every result from committed files.
