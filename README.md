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

The picture shows the floorplan and placement of the final layout of revision 1.3,
without wires: the 20 macros in five bank columns along the south half, the bank
channels between the macro pairs, and the north band of port, drain, AHB and control
logic under the 1,230 north pins. It was drawn by `make picture` from the final DEF of
commit 404566b (sha256 99044f28). `doc/images/facc_spares.png` (`make picture-spares`)
outlines the 132 spare groups of the same layout.

## Releases

| release | contents | figures from | sign-off |
|---|---|---|---|
| 1.0 | the block as specified | commit 12ce57e | SIGNOFF PASS, recorded and with the release bars, each in a fresh clone; again with the release bars in `make signoff` of both levels at commit d9b819b |
| 1.1 (ECO 1) | `STATUS.RANGE_ANY`, `STATUS.DROP_ANY` and version 2 in `ID`, as a functional ECO on the 1.0 layout | commit 485cb00 | SIGNOFF PASS in a recorded run from a fresh clone of 485cb00, and with the release bars in `make signoff` of both levels in a fresh clone of d9b819b |
| 1.2 (ECO 2) | 134 groups of spare cells in the 1.1 layout, for later fixes in metal alone; no logic change | commit becbaa2 | SIGNOFF PASS in a recorded run; not run with the release bars, and replaced by 1.3 |
| 1.3 | two mends of the fabric reset (the scales that a configuration copy carries after a fabric reset, and the AHB outputs from the assertion of the reset), laid out by a new run of the whole flow with the changes of 1.1 in the RTL, 132 groups of spare cells and a stage that moves long macro clock branches off the trunks | commit 404566b | SIGNOFF PASS in a recorded run in the development checkout, and with the release bars in a fresh clone (28 passed each) |

No release is tagged in the repository; each is named by its commit. Releases 1.1
and 1.2 were ECOs on the 1.0 layout. Their patches and scripts stay in the tree outside
the build, and `make` at commit 858a10b rebuilds 1.0, 1.1 and 1.2 and runs their
sign-off; the commands named in their sections below are those of that commit.

## Release 1.3

Revision 1.3 mends two faults of the fabric reset. A configuration copy now carries a
load bit for each scale, set once software has written that scale since the last
fabric reset, so a fabric reset alone followed by `CTRL.PORT_EN` keeps the core's
scales; and `ahb_hreadyout` and `ahb_hresp` are forced to 1 and 0 from the assertion
of `rst_fabric_n` (interface specification, sections Configuration, AHB-Lite slave and
Revisions). The committed RTL also holds the changes of 1.1, so the whole flow builds
the layout from RTL, with the outline, floorplan, pins and constraints of 1.0. Spare
cells are placed by a stage of the flow between the clock tree and routing, by the rule
of 1.2 (design plan, section Spare cells), and the spare inventory is among the views.
The run record is `runs/release_1_3.rst`.

A stage between the routed repair and the final stage moves the clock branch of each
macro whose source on the tree lies more than 60 um away onto a repeater of its own
beside that source, and repairs setup and hold after the move (design plan, section
Clocking). The first layout of 1.3 lacked it: a macro branch of 164 um hung on a trunk
slowed 458 registers up to 73.3 ps past the mean, and its whole run failed on port skew
alone (commit 2ac54db, final DEF sha256 f7449edb).

**Release 1.3, signed off.** Its figures come from commit 404566b (final DEF sha256
99044f28). `make THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record signoff`, run in the
development checkout on that layout, took 8,708 s and gave `SIGNOFF PASS facc: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`; its figures
are the rows of `runs/signoff.csv`. Every own check and the equivalence proof passed
beside it on the same final netlist. A fresh clone of 404566b rebuilt the same final
DEF from the RTL, and `make signoff SIGNOFF_ARGS=--release` there, brought up to the
commit of the record (f06d694), gave `SIGNOFF PASS facc: 28 passed` in 6,616 s, its
figures equal to the record (19 of 19). Its lock check had nothing to compare, since the
clone stood outside the project's folder; the recorded run's lock check passed, and so
did `signoff lock` in the development checkout.

| target | required | measured, 1.3 | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 709 ps | 63 of 63 slack items; setup WNS +11.2 ps at SS (`drain_ready` to `u_drain.busy`), TNS 0; hold +27.8 ps at SS, +10.2 ps at FF | sign-off slack |
| clock tree and port skew | port registers within 5% of the period of the mean at every corner | every port register within 28.9 ps after the mean at SS, 24.5 ps at TT, 24.6 ps at FF (limit 35.45 ps), in func and scan_capture; clock slew 42.3 ps at TT (limit 60) | sign-off clocks (24 of 24) |
| electrical limits | slew at most 320 ps | met at every corner (19 of 19), worst 284.9 ps at SS | sign-off electrical |
| sustained throughput | at least 0.65 updates per bank per cycle | 0.737 | sign-off bench |
| SLVT share | at most 35% of cells | 9.71% (11,078 of 114,049) | `make checks` |
| flops behind clock gates | at least 92% | 95.62% (29,715 of 31,077; the 132 spare flops count as ungated) | `make checks` |
| idle power | at most 15% of full load | 8.7% (10.12 of 115.85 mW, TT, final SPEF); 8.8% by the check's own extraction | `make views`, `make checks` |
| quarter-load power | at most 40% of full load | 32.2% (37.26 of 115.85 mW); 32.2% by the check's own extraction | `make views`, `make checks` |
| static IR drop per rail | at most 2.4% at the sustained workload | 1.63% on VDD (11.4 mV), 1.38% on VSS (9.64 mV) at 176.3 mW (estimates, macro model) | sign-off ir |
| scan | shift through every chain | 32 chains, 30,941 flops, 2,915 shifted bits correct; the 132 spare flops, on no chain, exempted by name | `make checks` |
| no unknown control output after reset | none | none, on RTL and the final netlist | `make checks` |
| MBIST | passes in simulation on the final netlist | passes, with the macro fault found | sign-off gatesim |
| routing, DRC, LVS | no violation | 0 router markers; sign-off routing, DRC (84 of 420 windows) and LVS pass | sign-off routing, drc, lvs |
| equivalence | final netlist equal to synthesis and RTL | equal | sign-off equiv and rtl, `make equivalence` |
| coverage, mutants | as the specification's limits require | 99.8% lines and branches; mutants 96.7% of all and 95.0% of control by the design's own bench alone, survivor 108 (equivalent, see the plan) | sign-off coverage and mutants |
| spare clock reach | each spare flop and clock gate within 10 um of an ungated or root-level net of a clock that drives registers or gates | 264 of 264 | `make final` |

The macro view is typical only, so macro paths, macro power, total power and IR drop
are estimates.

## Release 1.2 (ECO 2)

Revision 1.2 puts spare cells into the released 1.1 layout, so that the next fixes can
be made in metal alone (design plan at commit 858a10b, section ECO 2). One group of 13 cells (two
inverters, NAND2, NOR2, AOI21, OAI22, three buffers, a scan flop, a clock gate, a
tie-high and a tie-low cell) stands on every square of a 15 um grid whose rows cover
half of it: 134 groups, 1,742 cells, 195.4 um2 (0.95% of the cell area). Every spare
input is tied low and every spare is `dont_touch`; the spare flops are on no clock and
no scan chain, and each lies within 10 um of an ungated or root-level net of a clock
that drives registers or clock gates. The ECO is a stage on the 1.1 final database,
which it checks by sha256: it places the spares clear of a keep-out taken from the 1.1
sign-off run, routes their tie nets with every other wire of 1.1 held, and fails if an
endpoint of the keep-out loses more than 1 ps. No RTL or model changes; `eco/eco2/`
holds the testbench patch of 1.2, applied after ECO 1's. The spare inventory is among
the views, and the integration notes (section Spare cells) say how a metal-only fix
uses it.

**Release 1.2, recorded; not yet run with the release bars.** Its figures come from
commit becbaa2; commit 392a3db changes the spare inventory's clock-reach rule and gives
the same final DEF (sha256 bb627429). `signoff run signoff/facc_eco2.toml --record` on
that database gave `SIGNOFF PASS facc_eco2: 29 passed` in 7,493 s, with the frozen check
passing on ports, logic, clock tree, placement, pins, pin order and outline (the spare
flops and clock gates excepted by name), the goals met (1,608
cells added as the check counts them, none removed, resized or moved, 145 nets routed
again), and setup +2.2 ps and hold +5.7 ps at FF (`runs/eco2.rst`). The own checks and
the equivalence proof against the 1.1 netlist pass on its final netlist, and MBIST and
scan pass in simulation on it. A trial of a metal-only fix on a scratch copy hooked one
register to each clock from the spares: its first try failed the clock slew limit where
it tapped a trunk net, the rule was changed to count only nets that drive registers or
clock gates, and the second try passed the frozen check with `base_layers` kept and
every timing check. The run with the release bars, `make
signoff SIGNOFF_ARGS=--release` from a fresh clone, has not been made.

The layout picture of 1.2, with each spare group outlined, is
`doc/images/facc_eco2_spares.png` (`make eco2-picture`).

| target | required | measured, 1.2 | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 709 ps | 63 of 63 slack items; setup WNS +2.2 ps at SS (`drain_ready` to a drain clock gate's enable), TNS 0; hold +24.1 ps at SS, +5.7 ps at FF | sign-off slack |
| keep-out | no check within 10 ps loses over 1 ps | -0.11 ps at worst in the stage's timing (109 checks, three modes, SS and FF); -0.09 ps at worst at sign-off (75 checks) | `make eco2-final`, sign-off slack |
| clock tree and port skew | port registers within 5% of the period of the mean | within +27.7 ps of the mean at SS (limit 35.45 ps); clock slew 40.6 ps at TT | sign-off clocks (24 of 24) |
| frozen 1.1 layout | ports, logic, clock tree, placement, pins, pin order and outline unchanged | unchanged, the spare flops and clock gates excepted by name | sign-off frozen (8 of 8) |
| ECO goals | at most 1,742 cells added, 0 removed, 0 resized, 0 moved, 145 nets rerouted | 1,608, 0, 0, 0, 145 | sign-off goals |
| spare clock reach | each spare flop and clock gate within 10 um of an ungated or root-level net of a clock that drives registers or gates | 266 of 268 within 8.9 um of such a net of `clk_core`, the other 2 within 3.3 um of one of `clk_fabric` | `make eco2-final` |
| sustained throughput | at least 0.65 updates per bank per cycle | 0.737 | sign-off bench |
| SLVT share | at most 35% of cells | 8.00% (9,159 of 114,437) | `make eco2-checks` |
| flops behind clock gates | at least 92% | 95.62% (29,713 of 31,075; the 134 spare flops count as ungated) | `make eco2-checks` |
| idle power | at most 15% of full load | 8.1% (9.32 of 114.74 mW, TT, final SPEF); 8.2% by the check's own extraction | `make eco2-views`, `make eco2-checks` |
| quarter-load power | at most 40% of full load | 31.4% (36.01 of 114.74 mW); 31.5% by the check's own extraction | `make eco2-views`, `make eco2-checks` |
| static IR drop per rail | at most 2.4% at the sustained workload | 1.42% on VDD, 1.37% on VSS (estimates, macro model) | sign-off ir |
| scan | shift through every chain | 32 chains, 30,937 flops, 2,919 shifted bits correct; the 134 spare flops, on no chain, exempted by name | `make eco2-checks` |
| no unknown control output after reset | none | none, on RTL and the final netlist | `make eco2-checks` |
| MBIST | passes in simulation on the final netlist | passes, with the macro fault found | sign-off gatesim |
| routing, DRC, LVS | no violation | 0 router markers; sign-off routing, DRC (84 of 420 windows) and LVS pass | sign-off routing, drc, lvs |
| equivalence | final netlist equal to the 1.1 synthesis, the RTL and the 1.1 final netlist | equal | sign-off equiv and rtl, `make eco2-equivalence` |
| coverage, mutants | as the specification's limits require | 99.8% lines and branches; mutants pass, survivor 108 (equivalent) | sign-off coverage and mutants |

## Release 1.1 (ECO 1)

Revision 1.1 adds two read-only fault summary bits to `STATUS` and raises the version
in `ID` to 2 (interface specification, sections Registers and Revisions). It is made
as an ECO on the released database: the committed RTL, model, testbench, constraints
and flow scripts stay at 1.0, so `make` still rebuilds the 1.0 layout bit for bit
(final DEF sha256 83d57544), and `eco/eco1/` holds the RTL, model and testbench
changes as patches that make applies to a copy. The ECO stage copies the fan-in cones
of the four registers whose data changed into the 1.0 final database, with every
start cell locked, and routes only the changed nets (plan at commit 858a10b, section ECO 1). The 1.0
layout has no spare cells, so this is an all-layer ECO.

**Release 1.1, signed off.** Its figures come from commit 485cb00; commit d9b819b,
from which the release run was made, changes no input of the layout. In a fresh clone with an empty build folder, `make signoff-eco1
SIGNOFF_ARGS=--record` rebuilt the 1.0 layout (the same final DEF), the ECO and its
views, and ran `signoff run signoff/facc_eco1.toml`: `SIGNOFF PASS facc_eco1: 29
passed`, with the frozen check passing on ports, pins, pin order, outline, placement
and clock tree, the ECO's goals met (77 cells added, 9 removed, none moved, 178 nets
with other wires), and every own check and the equivalence proof passing on the ECO's
final netlist (`runs/eco1.rst`). MBIST and scan pass in simulation on that netlist.

A fresh clone of commit d9b819b then ran `make signoff SIGNOFF_ARGS=--release`, both
levels one after the other in 16,029 s, exit 0 (`runs/signoff_both.rst`): `SIGNOFF
PASS facc: 29 passed` with the 1.0 final DEF (sha256 83d57544) and all 19 figures of
its record, and `SIGNOFF PASS facc_eco1: 30 passed` with the ECO's final DEF (sha256
e6344786), the same frozen figures and all 19 figures of its record. The own checks
passed on both final netlists, the equivalence proof on both (for 1.0 run by hand in
that clone, since `make signoff` of d9b819b ran it for the ECO only; commit 5542e0c
adds it), and the views of both releases equal those of their earlier runs.

| target | required | measured, 1.1 | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 709 ps | 63 of 63 slack items; setup WNS +1.9 ps at SS in func and scan_capture (the 1.0 path, `drain_ready` to a drain clock gate's enable), TNS 0; the four changed registers +183.9 ps or more; hold +24.1 ps at SS, +5.8 ps at FF (the changed registers +32.4 ps or more at FF) | sign-off slack |
| clock tree and port skew | port registers within 5% of the period of the mean at every corner | within +27.7 ps of the mean at SS (limit 35.45 ps); clock slew 40.6 ps at TT | sign-off clocks (24 of 24) |
| frozen 1.0 layout | ports, pins, pin order, outline, placement and clock tree unchanged | unchanged; 9 dead gates of the released cones removed, each listed | sign-off frozen (7 of 7) |
| ECO goals | at most 85 cells added, 67 removed, 0 moved, 220 nets rerouted | 77, 9, 0, 178 | sign-off goals |
| sustained throughput | at least 0.65 updates per bank per cycle | 0.737 | sign-off bench |
| SLVT share | at most 35% of cells | 8.01% (9,025 of 112,695) | `make eco1-checks` |
| flops behind clock gates | at least 92% | 96.03% (29,713 of 30,941) | `make eco1-checks` |
| idle power | at most 15% of full load | 8.1% (9.32 of 114.73 mW, TT, final SPEF); 8.2% by the check's own extraction | `make eco1-views`, `make eco1-checks` |
| quarter-load power | at most 40% of full load | 31.4% (36.01 of 114.73 mW); 31.5% by the check's own extraction | `make eco1-views`, `make eco1-checks` |
| static IR drop per rail | at most 2.4% at the sustained workload | 1.42% on VDD, 1.37% on VSS (estimates, macro model) | sign-off ir |
| scan | shift through every chain | 32 chains, 30,937 flops, 2,919 shifted bits correct | `make eco1-checks` |
| no unknown control output after reset | none | none, on the patched RTL and the ECO's final netlist | `make eco1-checks` |
| MBIST | passes in simulation on the final netlist | passes, with the macro fault found | sign-off gatesim |
| routing, DRC, LVS | no violation | 0 router markers; sign-off routing, DRC (84 of 420 windows) and LVS pass | sign-off routing, drc, lvs |
| equivalence | final netlist equal to the patched synthesis and RTL | equal | sign-off equiv and rtl, `make eco1-equivalence` |
| coverage, mutants | as the specification's limits require | 99.8% lines and branches; mutants pass, survivor 108 (equivalent) | sign-off coverage and mutants |

## Release 1.0

**Release 1.0, signed off.** Its figures come from commit 12ce57e; the release commit,
76ce900, adds only documents to it. Two whole runs of 12ce57e, each in a fresh
clone with an empty build folder, ended SIGNOFF PASS:

- the recorded run, `make signoff SIGNOFF_ARGS=--record`: `SIGNOFF PASS facc: 28
  passed` (`runs/signoff_pass.rst`);
- the release run, `make signoff SIGNOFF_ARGS=--release` in a second clone:
  `SIGNOFF PASS facc: 29 passed`, its figures equal to the record, 7,634 s
  (`runs/signoff_release.rst`).

Every own check and `make equivalence` passed on the same final netlist, every view of
`make views` built in the second clone, and every row of the design review names the
check of the release run that covers it, all passed. `signoff/pending` was empty then.

## RTL freeze

The RTL and the outline were frozen at commit 92e6078 with `NUM_BANKS = 5`: die
278.10 x 140.40 um (39,045 um2), core 273.78 x 136.08 um (37,256 um2). The changes
since, each with its reason, are listed in the plan's section RTL freeze: the reset
synchronizer's test-mode bypass for a sign-off finding, the fault summary bits of 1.1
and the two mends of 1.3. The outline is unchanged and stands in the locked limits as
a goal.

## Release 1.0 targets and results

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

## Closed and open

### Release 1.3

Closed:

- Both faults mended in the RTL; the interface specification states once, in section
  Configuration, what a copy carries after a fabric reset, and in section AHB-Lite slave
  the outputs from the assertion of the reset.
- Tests in the `reset_fabric` run: the outputs before the next edge in every wait state
  and both ERROR cycles and from power-up, a fabric reset alone followed by `PORT_EN`
  alone or one or both scale writes, and a fabric reset in each fabric cycle of a copy.
  Each failed on the RTL before the mend and passes after it.
- The changes of 1.1 in the committed RTL, model and testbench; a new run of the whole
  flow with a spare-cell stage (132 groups, 1,716 cells) and the spare inventory among the
  views; the ECO targets out of the Makefile and the landing checks.
- The interface specification's ten corrections and additions (QUIET during BIST, the copy
  after a core reset, the -2^63 exception, the first transfer after a fabric reset, slower
  clocks, same-cycle transfers for the range flag, `test_bist_start` widths, no wait state
  at unused addresses, ERROR at any address, and the order of one source's updates).
- Port skew: the stage `flow/branches.tcl` moves the four long macro clock branches off
  their trunks on the routed database; the recorded whole run of commit 404566b passed
  (port registers within 28.9 ps after the mean at SS), and `signoff/pending` is empty.

Open:

- Weaknesses: no bench run opens the ports after a fabric reset followed by a core reset
  with no scale write, and none looks for a glitch at the fabric reset's release (design
  review rows T4 and T5); the `reset_fabric` run's older sweep releases the reset from a
  point inside a fabric cycle, a little under the specified 4 cycles; the three new tests
  were seen failing alone only when run by their own names. The weaknesses of 1.2 below
  stand for 1.3, the 0.5 ns reset bound among them.

### Release 1.2 (ECO 2)

Closed:

- The spare rule (15 um grid, 13 cells a group, Vt and reasons) in the plan, section
  ECO 2, with the count and area derived; the stage on the 1.1 database with its start
  check, keep-out, held wires and slack check (`make eco2-final`); the inventory among
  the views; the integration notes' section Revision 1.2 (at 858a10b); the layout picture with the
  groups outlined.
- `signoff/facc_eco2.toml` with the locked limits, its frozen table and goals written
  before the run: SIGNOFF PASS in the recorded run (`runs/eco2.rst`).
- Own checks on the spares: the power and scan checks exempt exactly the inventory's
  spares, print the count and still fail on their old faults; every own check and the
  equivalence proof against the 1.1 netlist pass on the final netlist of 1.2.
- Tests from the 1.1 review: fault bits checked on every STATUS read in traffic, every
  RANGE_FLAGS and DROP_FLAGS bit raised alone (ECO 2's bench patch), the 1.0 reset
  checks moved to the bound that the interface specification now states (a line-neutral
  edit, so ECO 1's patch is unchanged). Each changed check was seen to fail on a fault;
  the 1.1 bench and gate simulation pass with the new 1.0 checks.
- The metal-only trial on a scratch copy (`make eco2-trial`, `signoff/facc_eco2_trial.toml`):
  one register on each clock hooked from spares by metal alone, with `base_layers` kept;
  its second try passed the frozen check and every timing check (`runs/eco2.rst`).
- `make signoff` now rebuilds 1.0, ECO 1 and ECO 2, checks the 1.0 and 1.1 databases
  against their releases, and signs off 1.0 and 1.2; `make signoff-eco1` still signs off
  1.1. ECO 2's bench, stage, frozen check and equivalence are in the landing checks.

Open:

- The run with the release bars of 1.2 has not been made. Revision 1.3 replaces its
  layout, and the make targets that run it stand at commit 858a10b only.
- The metal-only trial's second sign-off run judged a copy of the stage's output with
  the configuration's folders pointed at it (`-D`); `make` at commit 392a3db then built
  the same trial DEF (sha256 0845770e), but `make eco2-trial` has not run its sign-off
  step itself. Its first try failed the clock slew limit (80 ps at TT against 60) where
  it tapped a trunk net; both are in `runs/eco2.rst`.
- Weaknesses: a lag of the fault bits under about 8 core cycles passes the bench; the
  0.5 ns reset bound rests on a timing run outside sign-off, which does not time that
  path; the spare flops lower the gating share to 95.62%; the power check's exemption
  goes by name, so a spare tie-low cell that lost its wires would also be exempted (the
  router's and sign-off's routing checks would still see the open net); the port
  budgets' reference register changed between two registers within 0.1 ps of the mean,
  which moved `drain_valid` hold by -13.5 ps at SS (still +76.9 ps). The weaknesses of
  1.0 below stand for 1.2 too.

### Release 1.1 (ECO 1)

Closed:

- The change, as patches in `eco/eco1/` to a copy of the RTL, model and testbench; the
  1.0 sources, constraints and flow scripts are unchanged, and a fresh clone rebuilt the
  1.0 final DEF (sha256 83d57544).
- The ECO stage on the 1.0 final database, with its own sign-off configuration
  (`signoff/facc_eco1.toml`, the locked limits, a frozen table and goals from the
  patch's estimate): SIGNOFF PASS, recorded (`runs/eco1.rst`) and with the release
  bars (`runs/signoff_both.rst`).
- `make signoff` of both levels in one fresh clone with the release bars: SIGNOFF PASS
  for `facc` at 1.0 (same final DEF, record equal) and for `facc_eco1`, with every own
  check and the equivalence proof passing on both final netlists.
- Testbench: checks of both bits (raised by a range fault and a drop, lowered by a W1C
  of every set bit, kept by a W1C of some, lowered by a core reset, and read by the
  first access after it) and of the version, in the existing runs. The patched bench
  fails on the 1.0 RTL and the 1.0 final netlist (`runs/eco1.rst`).
- Views of 1.1 (`make eco1-views`) and the integration notes' section Revision 1.1 (at 858a10b).
- Landing checks: the ECO's function checks, stage, frozen check and equivalence run in
  CI (see Building for the time).

Open:

- Weaknesses: the 1.1 bench compares the fault bits with the flags only while the block
  is quiet and does not try every range bit alone (ECO 2's bench patch adds both); the
  1.0 weaknesses below stand for 1.1 too (setup +1.9 ps on the drain's stall paths). The
  1.0 bench's look 1 ps after the core reset, which failed on a netlist with cell delays,
  was moved to the specification's new bound, and the 1.1 bench and gate simulation
  pass with it (`runs/eco2.rst`).

### Release 1.0

Closed: the recorded and the release run of 12ce57e ended SIGNOFF PASS
(`runs/signoff_pass.rst`, `runs/signoff_release.rst`), and so did the 1.0 level of
`make signoff` with the release bars at d9b819b after the ECO's changes to the
Makefile and the own checks (`runs/signoff_both.rst`), with every own check and
`make equivalence` passing; port skew, the last repair round, the power check and the
timing models were closed in that round (`runs/port_skew.rst`, `runs/power_check.rst`,
`runs/timing_models.rst`).

Open:

- Weaknesses: the drain's stall paths (`drain_ready` to the drain clock gates'
  enables, +2.0 ps) and the accumulate loop (+9.6 ps) lie within 10 ps of zero at SS;
  the port-skew window leaves the drain's gates no later clock. Macro timing, macro
  power, total power and IR drop rest on the macro's typical-only view and are
  estimates. DRC ran on 84 of 420 windows, as the sign-off command samples it.
- Hold inside the block is +4.6 ps at FF over 8 ps of hold uncertainty; a top that
  times the block flat may read it a few picoseconds worse (integration notes, section
  Timing models against the layout).
- The 1.0 bench's reset check was moved to the interface specification's new bound
  after these runs. Bench, coverage and mutants of 1.0 pass with it (run with `--only`,
  `runs/eco2.rst`); no whole sign-off of 1.0 has been run with it.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | interface specification: ports, bit order, registers, resets, where requests meet, pin order |
| `doc/plan.rst` | design plan: structure, pipeline, clocking, crossings, size, throughput, floorplan, power grid |
| `doc/design_review.rst` | faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | integration notes for the chip team |
| `eco/eco1/`, `eco/eco2/` | the patches of releases 1.1 and 1.2 and the keep-out of ECO 2, used at commit 858a10b |
| `runs/table.rst` | every run of the flow with its figures, and a record of each run that decided something |
| `tools/README.rst` | the synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs |

## Building

The project needs the installed design tools named in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, KLayout,
Verilator and the `signoff` command, which is the project's sign-off.

| command | result |
|---|---|
| `make check` | the landing checks: function (bench, coverage, mutants), the flow at full size through detailed routing, the early constraint check, the routed layout's checks, equivalence and the floorplan rules. This is the test command that CI runs. |
| `make synth`, `make place`, `make cts`, `make spares`, `make route`, `make eco`, `make branches`, `make final` | the flow's stages, each saving its database under `build/facc/`: `eco` is the timing repair on the routed wires, `branches` moves long macro clock branches off the trunks and repairs after the move |
| `make views` | the hand-off views in `build/facc/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode, the pin order, the scan chains, the spare inventory, and the power reports of the idle, quarter and sustained runs with their activity |
| `make model-check` | the Liberty models' setup and clock-to-output figures against the routed design at each corner |
| `make picture`, `make picture-spares` | the layout picture, and the same with the spare groups outlined |
| `make signoff` | every stage from a clean checkout to GDS and the views, then the whole `signoff run` of `signoff/facc.toml` with the project's own checks and equivalence proof on its final netlist |

`.ci/run` on a fresh clone of commit 2ac3f99, with an empty build folder and an empty
home folder, passed all 7 of its steps in 1,688 s (28 minutes): placement 40 s, the flow
702 s with the branch stage, then the release's layout checks (946 s), the equivalence
proof and the floorplan rules beside each other, with the function checks (727 s) and
the early check (843 s) beside the flow. Its final DEF was that of the signed-off layout
(sha256 99044f28).

`make signoff SIGNOFF_ARGS=--record` writes the runs' rows of `runs/signoff.csv`, which
are then committed. `make signoff SIGNOFF_ARGS=--release` applies
the release bars and compares the run's figures with those rows; the sign-off command
refuses the two options in one run.

`build/` is not committed. A stage is redone when the content of its inputs
changes, so `make` rebuilds every result from committed files.
