Whole sign-off run that passes (commit 12ce57e)
===============================================

The run
-------

A fresh clone of commit 12ce57e under ``/work``, with an empty build folder. Commit
12ce57e differs from 5e99975 (:doc:`signoff_clock_tree`) in documents, in
``signoff/pending``, now empty, and in the landing checks' script; no flow input
changed.

1. ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS="--record --release"`` built
   every stage from synthesis to the hand-off views (2,706 s for the whole command),
   and the own checks beside it all passed. The sign-off command refused the two
   options together: ``SIGNOFF ERROR: CI and releases compare figures with the
   record; write it in a run of your own``. No check ran.
2. ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` in the same clone
   found every stage built (inputs unchanged) and ran the sign-off command and the
   own checks: 6,366 s.

The final DEF has sha256 83d57544, the same as that of the run of 5e99975, and the
record wrote the same 17 figures, so ``runs/signoff.csv`` is unchanged.

.. code-block:: text

   PASS  lock 2/2, size 2/2, placement 4/4, design 14/14, structure 7/7, grid 7/7,
         lvs 7/7, equiv 6/6, rtl 6/6, crossings 17/17, coverage 3/3, parasitics 3/3,
         electrical 19/19, slack 63/63, corners 14/14, macros 7/7, bench 16/16,
         power 4/4, routing 6/6, ir 2/2, gatesim 24/24, drc 3/3, mutants 2/2,
         exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30, goals 2/2
   figures: bench_updates_per_bank_cycle=0.7369 ... power_mw=175.26 period_ns=0.709
            setup_slack_ns=0.002001 hold_slack_ns=0.004567 ...
   SIGNOFF PASS facc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Time at which each check ended, from the start of the sign-off command at four
jobs: ir 3,703 s, gatesim 3,877 s, drc 4,134 s, mutants 4,585 s, exceptions
6,341 s, clocks and sdc 6,350 s.

Timing
------

From the run's own reports (``timing/MODE/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS
     - setup TNS SS
     - hold WNS SS
     - hold WNS FF
   * - func
     - +2.0
     - 0
     - +24.1
     - +4.6
   * - scan_shift
     - +5,928
     - 0
     - +24.1
     - +4.6
   * - scan_capture
     - +2.0
     - 0
     - +24.1
     - +4.6

Worst setup by path group at SS in ``func``: ports +2.0 (``drain_ready`` to the enable
of ``clockgate$_1721``), other register paths +8.7, accumulate loop +9.6 (bank 1's
``u_rmw.sum``), macro read +92.3, crossings +98.3, reset +665.5 (+79.9 in
``scan_capture``). The drain's stall paths and the accumulate loop lie within 10 ps of
zero and are listed as weaknesses in the README.

Clock tree and port skew
------------------------

.. code-block:: text

   port_skew/func/SS/clk_core  pass 0.027719 ns (at most 0.03545), u_drain.drain_data[4]$_DFFE_PP_/CLK at 0.4303, mean 0.4026; 0 of 30777 port registers over
   port_skew/func/TT/clk_core  pass 0.020483 ns (at most 0.03545), mean 0.307
   port_skew/func/FF/clk_core  pass 0.020928 ns (at most 0.03545), mean 0.2525
   slew/func/TT                pass 40.629 ps (at most 60); 0 of 30941 pins over

IR drop
-------

.. code-block:: text

   drop/VDD pass 1.4237 % (at most 2.4), 9.97 mV
   drop/VSS pass 1.3686 % (at most 2.4), 9.58 mV

Own checks on the same final netlist
------------------------------------

Run by ``make signoff`` beside the sign-off command, on the run's final netlist:

.. code-block:: text

   SLVT share: PASS 8.01% of 112627 cells (9017 SLVT, limit 35%)
   clock gating: PASS 96.03% of 30941 flops behind a clock gate (29713, limit 92%)
   scan shift: PASS 32 chains, 30937 flops, 2919 shifted bits arrived after their chain's length (161 to 993), and again after a capture edge
   reset X: PASS on RTL and on build/facc/final/facc.v
   power sustained: standard cells 112.89 mW, macros 56.60 mW by the model
   power idle share: PASS 8.2%; power quarter share: PASS 31.5%

``make THREADS=2 equivalence`` in the same clone afterwards: ``equivalence: PASS``
(39 s), the final netlist equivalent to synthesis with ``test_scan_en`` and
``test_mode`` at 0.
