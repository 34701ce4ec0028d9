Release runs of both levels (commit d9b819b)
============================================

``make signoff`` rebuilds release 1.0 and its ECO 1 from a clean checkout and runs the
sign-off command on each, one after the other, with the own checks beside each run.
A fresh clone of commit d9b819b under ``/work``, with an empty build folder, ran

.. code-block:: text

   make THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release signoff

from 03:08:54 to 07:36:03 UTC (16,029 s), exit 0, with the release bars on both levels: nothing may be
open, and the record check compares each run's figures with its committed row of
``runs/signoff.csv``. ``signoff/pending`` is empty. The two sign-off runs were made one
after the other, because two development runs made beside other large jobs were
killed for memory (:doc:`eco1`); alone, the highest use seen in this run, sampled
every 30 s, was 26.6 GB of 47.

Release 1.0
-----------

Every stage from synthesis to the final layout, the hand-off views and the macro's
Liberty took 2,008 s (final DEF written at 03:24). The final DEF is the release's,
sha256 83d57544, and every view of ``make views`` equals that of the release run of
12ce57e: netlist, LEF, SPEF, the Liberty models at SS, TT and FF, the SDC of each mode,
the pin order and the scan chains byte for byte, and the GDS in every record but the
dates that the stream writer stamps into it. The sign-off command ran from 03:42 to
05:45, 7,392 s at four jobs:

.. code-block:: text

   PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7,
         equiv 6/6, lvs 7/7, macros 7/7, crossings 17/17, parasitics 3/3,
         electrical 19/19, slack 63/63, corners 14/14, bench 16/16, rtl 6/6,
         power 4/4, coverage 3/3, ir 2/2, routing 6/6, drc 3/3, gatesim 24/24,
         mutants 2/2, exceptions 3/3, clocks 24/24, constrained 26/26, sdc 30/30,
         goals 2/2, record 19/19
   SIGNOFF PASS facc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 19 figures equal to the committed row of the 1.0 record:
setup WNS +2.0 ps and hold +4.6 ps (at FF; +24.1 ps at SS), 89,361 synthesized cells,
20,618 um2 of cell area, 175.26 mW, IR drop 1.42%, 295,989 timed endpoints. Every
bench run passed on RTL and on the synthesized and final netlists (``gatesim``), MBIST
with the macro fault among them.

Own checks beside it, on the same final netlist:

.. code-block:: text

   SLVT share: PASS 8.01% of 112627 cells (9017 SLVT, limit 35%)
   clock gating: PASS 96.03% of 30941 flops behind a clock gate (29713, limit 92%)
   scan shift: PASS 32 chains, 30937 flops, 2919 shifted bits arrived after their chain's length (161 to 993), and again after a capture edge; no clock edge of 2116 came within 0.709 ns of a change of test_scan_en
   reset X: PASS on RTL, no control output unknown in 4065 samples after both resets
   reset X: PASS on build/facc/final/facc.v, no control output unknown in 4065 samples after both resets
   power idle share: PASS 8.2%; power quarter share: PASS 31.5%
   power: PASS

At d9b819b, ``make signoff`` ran the equivalence proof beside the ECO's run only. The
proof of the 1.0 final netlist was run by hand in the same clone after the 1.0 sign-off
run (``make THREADS=4 equivalence``, 35 s): ``equivalence: PASS``, EQUIVALENT. The
next commit, 5542e0c, makes ``make signoff`` run it beside the 1.0 run too; it changes
no input of the layout.

Release 1.1 (ECO 1)
-------------------

The ECO's patched sources, synthesis, functional patch (proved equal to the patched
synthesis in round 2), stage and views followed (final DEF sha256 e6344786, the same as
in the recorded run of 485cb00 and the stage's earlier runs). The sign-off command ran
with the ECO's configuration from 06:04 to 07:36, 5,480 s at four jobs:

.. code-block:: text

   PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, grid 7/7, design 14/14,
         equiv 6/6, frozen 7/7, crossings 17/17, macros 7/7, lvs 7/7,
         parasitics 3/3, electrical 19/19, slack 63/63, corners 14/14, coverage 3/3,
         power 4/4, rtl 6/6, bench 16/16, routing 6/6, ir 2/2, gatesim 24/24,
         drc 3/3, mutants 2/2, exceptions 3/3, constrained 26/26, clocks 24/24,
         sdc 30/30, goals 6/6, record 19/19
   PASS  frozen       7 of 7 items passed, 373 s
           note: placement: frozen.except allows 9 changes
   SIGNOFF PASS facc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's figures in the run's report: 77 cells added, 9 removed, none
resized or moved, 178 nets with other wires, against the ECO's goals of at most 85
added, 67 removed, none moved and 220 nets rerouted.

The record check found all 19 figures equal to the committed row of the ECO's record
(commit 485cb00): setup WNS +1.9 ps, hold +5.8 ps at FF (+24.1 ps at SS), 89,485
synthesized cells, 20,623 um2 of cell area, 175.26 mW, IR drop 1.42%. The ECO's views
equal those of the recorded run (netlist, LEF, SPEF, the three Liberty models, the SDC
of each mode, pin order and scan chains byte for byte, the GDS but for its dates).
Every bench run passed on the patched RTL and on the synthesized and final netlists,
MBIST with the macro fault among them; the DRC deck ran on 84 of the die's 420
windows, as the sign-off command samples it.

Own checks and the equivalence proof beside it, on the ECO's final netlist:

.. code-block:: text

   SLVT share: PASS 8.01% of 112695 cells (9025 SLVT, limit 35%)
   clock gating: PASS 96.03% of 30941 flops behind a clock gate (29713, limit 92%)
   scan shift: PASS 32 chains, 30937 flops, 2919 shifted bits arrived after their chain's length (161 to 993), and again after a capture edge; no clock edge of 2116 came within 0.709 ns of a change of test_scan_en
   reset X: PASS on RTL, no control output unknown in 4065 samples after both resets
   reset X: PASS on build/facc_eco1/final/facc.v, no control output unknown in 4065 samples after both resets
   power idle share: PASS 8.2%; power quarter share: PASS 31.5%
   power: PASS
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 20
   equivalence: PASS

The make command ended with exit 0, both sign-off runs SIGNOFF PASS and every own
check passing on both final netlists. The hand-off views of ``make views`` of 1.1 were
built in the same run (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each
mode, pin order, scan chains, and the power reports: 9.32, 36.01 and 114.73 mW of
standard-cell power idle, at quarter load and sustained, at TT).
