ECO 1 on the 1.0 layout
=======================

ECO 1 adds ``STATUS.RANGE_ANY`` and ``STATUS.DROP_ANY`` and version 2 in ``ID``
(revision 1.1), as a functional ECO on the final database of release 1.0 (final DEF
sha256 83d57544). The plan, section ECO 1, describes the steps.

The recorded run
----------------

A fresh clone of commit 485cb00 under ``/work``, with an empty build folder, ran
``make THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record signoff-eco1`` in 10,685 s:
every 1.0 stage from synthesis to the final layout (final DEF sha256 83d57544, the
release's), the ECO's patched sources, synthesis, patch and stage (final DEF sha256
e6344786, the same as in two earlier runs of the stage), its views, and then the
sign-off command with the ECO's configuration and the own checks beside it. The
sign-off command ran from 23:28 to 01:45 UTC, 8,266 s at four jobs.

.. code-block:: text

   PASS  lock 2/2, placement 4/4, size 2/2, grid 7/7, structure 7/7, design 14/14,
         frozen 7/7, equiv 6/6, macros 7/7, lvs 7/7, crossings 17/17, rtl 6/6,
         coverage 3/3, bench 16/16, electrical 19/19, parasitics 3/3, slack 63/63,
         corners 14/14, power 4/4, ir 2/2, routing 6/6, gatesim 24/24, drc 3/3,
         mutants 2/2, exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30,
         goals 6/6
   goals: cells_added 77 (at most 85), cells_removed 9 (at most 67),
          cells_moved 0 (at most 0), nets_rerouted 178 (at most 220)
   figures: synth_cells=89485 cell_area_um2=20623 power_mw=175.26
            setup_slack_ns=0.001926 hold_slack_ns=0.00579 ...
   SIGNOFF PASS facc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record wrote 17 figures for ``facc_eco1`` into ``runs/signoff.csv``. Every bench
run passed on the patched RTL and on the synthesized and final netlists (``gatesim``),
MBIST with the macro fault among them, and coverage (99.8% of lines and branches) and
mutants (96.7% of all, 95.0% of control; survivor 108, the equivalent mutant of the
plan) count the patched bench alone. The DRC deck ran on 84 of the die's 420 windows,
as the sign-off command samples it.

Own checks beside it, on the ECO's final netlist:

.. code-block:: text

   SLVT share: PASS 8.01% of 112695 cells (9025 SLVT, limit 35%)
   clock gating: PASS 96.03% of 30941 flops behind a clock gate (29713, limit 92%)
   scan shift: PASS 32 chains, 30937 flops, 2919 shifted bits arrived after their chain's length (161 to 993), and again after a capture edge
   reset X: PASS on RTL, no control output unknown in 4065 samples after both resets
   reset X: PASS on build/facc_eco1/final/facc.v, no control output unknown in 4065 samples after both resets
   power idle share: PASS 8.2%; power quarter share: PASS 31.5%
   equivalence: PASS

The 1.0 level was not run through the sign-off command in this clone; its record,
release run and final DEF stand from commit 12ce57e, and this clone rebuilt the same
final DEF.

The run with the release bars, of both levels in one fresh clone of d9b819b, is
recorded in :doc:`signoff_both`: SIGNOFF PASS for both, with the figures above.

Before and after
----------------

Whole-design figures of sign-off, release 1.0 (the release run of 12ce57e) and ECO 1
(this run), in ps where not stated:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup WNS, func and scan_capture, SS
     - +2.0
     - +1.9 (the same path, ``drain_ready`` to a drain clock gate's enable)
   * - setup WNS, func, FF
     - +115.7
     - +116.9
   * - hold WNS, SS, every mode
     - +24.1
     - +24.1
   * - hold WNS, FF, every mode
     - +4.6
     - +5.8
   * - crossings group, setup at SS
     - +98.3
     - +92.7 (``access_addr[5]`` to ``response_rdata[3]``: the new gates load the address registers)
   * - accumulate loop, macro read, SS
     - +9.6, +92.3
     - +9.6, +92.3
   * - port registers from the mean at SS
     - +27.7 at most
     - +27.7 at most
   * - IR drop VDD, VSS
     - 1.42%, 1.37%
     - 1.42%, 1.37%
   * - standard-cell power idle, quarter, sustained (mW, TT)
     - 9.32, 36.01, 114.73
     - 9.32, 36.01, 114.73
   * - cells (sign-off placement), cell area
     - 112,627, 20,617.5 um2
     - 112,695, 20,622.7 um2

Timing models
-------------

Of the 4,384 timing tables in each Liberty model, compared with the 1.0
models of the release run, 121 changed by more than 1 ps at SS (88 at TT, 64 at FF),
all on the AHB ports, the fabric clock's minimum period and ``drain_data``. The AHB
input constraints moved by up to 9.2 ps at SS (``ahb_haddr[6]``), since the new gates
load the nets behind those inputs, ``ahb_hrdata`` clock-to-output by up to 4.3 ps and
some ``drain_data`` outputs by up to 3.2 ps at SS, where rerouted neighbours add
coupling. One table of ``ahb_hresp`` at FF moved by 17.1 ps at its largest load
and slew (0.6 ps at the first entry), and one ``drain_data[194]`` table at SS has
another number of entries. The comparison read the two sets of ``.lib`` files table
by table; it is not committed.

Test changes seen to fail on 1.0
--------------------------------

The patched bench fails on the 1.0 RTL in all 12 runs at its first ``ID`` read
(``BENCH FAIL sustained: ID reads facc0105 at 26.097 ns``), and on the 1.0 final
netlist with the kit's cell models in all 12 runs (``ID reads facc0105 at 28.470 ns``).
With the version check set back to 1, the new fault-bit checks fail on the 1.0 RTL in
convert, directed, ahb, reset_core, reset_fabric and reset_both, for example
``reset_core: fault bits before the core reset: 0x024 reads 00000001, expected
00000300 under mask 00000300``. The committed 1.0 bench still passes on 1.0 (16 of
16 items). No drawn mutant fell on the two OR reductions; five hand-made faults of
them (bits never driven, kept after the W1C, kept through reset, ``DROP_ANY`` blind to
the import bit, held for 15 cycles after the clear) were each caught.

Weaknesses of the new checks: the fault bits are compared with the flags only while
the block is quiet, so a bit that lagged its flags by a few cycles would pass; "the
first access after the core reset" is the first that the core answers, about ten core
cycles after the release; and not every range bit is tried alone. Separately, the 1.0
bench fails reset_core and reset_both on a netlist simulated with the own checks' cell
models (``ready or drain_valid did not fall at the core reset``), because those models
give every flop a 10 ps output delay and the bench looks 1 ps after the reset pin
falls; the sign-off command's gate simulation has no delays and passes.

Failed and stopped runs
-----------------------

Two development runs of the sign-off command on the ECO (``--only
logic,timing,layout,decks``) were killed by the kernel for memory, at 6 and 51
minutes, while a gate-level simulation build of 13 GB and then a landing-check
rehearsal ran beside them. Before it was stopped, the second had passed frozen, equiv,
crossings, lvs, rtl, electrical, slack and routing, and failed power and ir only
because its copy of the sources did not yet hold the testbench patch (``ID reads
facc0205``). Sign-off runs are since made alone.

Estimate and goals
------------------

The patch step reports, before the layout stage runs:

.. code-block:: text

   eco_diff: data of u_csr_sync.response_rdata[8]$_DFFE_PP_ differ
   eco_diff: data of u_ahb.hrdata[8]$_SDFFE_PP0P_ differ
   eco_diff: data of u_ahb.hrdata[9]$_SDFFE_PP0P_ differ
   eco_diff: data of u_csr_sync.response_rdata[9]$_DFFE_PP_ differ
   changed registers: 4
   cone cells to add: 77, new nets: 77, leaves: 76
     AND2 9, AND3 2, AND4 10, AND5 5, AO21 2, AO32 2, INV 29, NAND2 3, NOR2 1,
     OA211 2, OA331 2, OA332 3, OAI22 1, OR2 3, OR4 1, OR5 2
   released cells in the same cones: 67
   eco_diff: EQUIVALENT, the released netlist with the patch equals the patched netlist

The ECO's goals in ``signoff/facc_eco1.toml`` follow from it: at most 85 cells added
(77 and up to 8 repair buffers), at most 67 removed (every gate of the released cones),
none moved, and at most 220 nets routed again (77 new nets, 76 leaf nets and up to 67
nets of the released cones).

The equivalence tool lists some differences and then stops, and which ones it lists
varies from run to run: the first comparison found all four registers in one run, two
in another. The step therefore compares again with the patch in place and adds what
is still different, until the released netlist with the patch is proved equal to the
patched netlist. It took two or three rounds; the patch is the same whichever way.

The stage
---------

``flow/eco1.tcl`` on the 1.0 final database, 29 s at eight threads:

.. code-block:: text

   eco1: 77 cells added, 4 registers take new data
   eco1: 9 cells of the released cones left dead and removed
   eco1: 22 leaf pins moved to a nearer buffered copy
   eco1: 162 nets routed again
   route: 0 markers left

The repair found nothing to do on the patch's nets (no buffer, no sizing). The hold
repair saw two endpoints of the 1.0 layout within its 5 ps margin (the worst at
+2.4 ps in the stage's own timing, a scan input of the drain), which it may not touch,
and left them. Legalization moved only new cells, by 5.2 um at most. The detailed
router closed the 162 nets in three iterations (19 markers after the first).

The first version of the stage cut the cones only at registers, macros and ports. It
then copied the reset synchronizer's bypass cells into the ``hrdata`` cones, so the
``test_mode`` input took two more loads and its net and the scan-out gates after it
went over the slew limit (528 ps against 320). The patch now also stops at cells that
the RTL instantiates by name, and takes each leaf from the nearest buffered copy of
its net, after which no limit was broken.

The stage fails on a router marker or on a rerouted net left without wires; it was
seen to fail (exit 1, ``eco1: 1 nets left without wires``) on a copy of the script that
removed one rerouted net's wires.

Frozen check
------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 9 changes
   figures: cells_added=77 cells_removed=9 cells_resized=0 cells_moved=0 nets_rerouted=178

The frozen check counts 178 nets with other wires, against the 162 that the stage
routed again: the router also moved some wires of neighbouring nets. Fill is not
counted.

Timing of the changed registers
-------------------------------

Worst slack at the data pins of the four changed registers, in ps, from sign-off's
timing of release 1.0 (the release run of 12ce57e) and of ECO 1:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - ``response_rdata[8]``
     - ``response_rdata[9]``
     - ``hrdata[8]``
     - ``hrdata[9]``
   * - func SS setup, 1.0
     - 147.4
     - 156.7
     - 549.8
     - 585.3
   * - func SS setup, 1.1
     - 183.9
     - 191.5
     - 608.1
     - 545.1
   * - func SS hold, 1.0
     - 99.0
     - 89.2
     - 101.2
     - 76.1
   * - func SS hold, 1.1
     - 93.1
     - 87.5
     - 73.6
     - 108.5
   * - func FF hold, 1.0
     - 42.2
     - 37.0
     - 47.5
     - 32.3
   * - func FF hold, 1.1
     - 40.3
     - 36.6
     - 32.4
     - 45.6

Scan capture gives the same figures as the functional mode, and scan shift has more
than 6.5 ns of setup slack on these pins with the same hold.
