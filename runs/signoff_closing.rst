Closing whole sign-off run
==========================

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit b622c74 under ``/work`` (so that the lock check found the locked limits). The
clone's build folder started empty. Make built synthesis to routing in it at commit
e3e1cd6, and the clone was then brought to b622c74, whose later commits changed only
the ECO script, so make redid the ECO stage, the final views and the sign-off. The clone
had been moved from ``/var/cache`` to ``/work`` between those steps. The
sign-off command took 1 h 55 min at four jobs, with the project's own checks and a
rehearsal of the landing checks beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        61 of 63 items passed
         fail setup/func/SS: -0.000125 ns (at least 0), drain_ready to u_drain.busy$_SDFF_PP0_/D; 1 of 98331 endpoints miss
         fail setup/scan_capture/SS: -0.000125 ns (at least 0), drain_ready to u_drain.busy$_SDFF_PP0_/D; 1 of 98329 endpoints miss
   PASS  corners      14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       22 of 24 items passed
         fail port_skew/func/SS/clk_core: 0.045299 ns (at most 0.03545), u_drain.buffer_data[5][79]$_DFFE_PP_/CLK at 0.4576, mean 0.4123; 52 of 30777 port registers over
         fail port_skew/scan_capture/SS/clk_core: the same
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL facc (not signed off): 26 passed; failed: slack, clocks

The record row of this run is ``runs/signoff.csv``. Its main figures: 0.7369 updates
per bank per cycle, 89,361 synthesized cells, cell area 20,598 um2, die 39,045 um2,
174.8 mW at the sustained workload, setup slack -0.125 ps, hold slack +7.9 ps.

Timing by mode
--------------

From the sign-off timing reports of this run (``timing/MODE/CORNER/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
   * - func
     - -0.1
     - -0.1
     - +24.7
     - +7.9
   * - scan_shift
     - +5,830
     - 0
     - +24.7
     - +7.9
   * - scan_capture
     - -0.1
     - -0.1
     - +24.7
     - +7.9

.. list-table:: Worst setup path of each group, func at SS
   :header-rows: 1

   * - group
     - slack (ps)
     - path
   * - ports
     - -0.1
     - ``drain_ready`` to ``u_drain.busy`` (import inputs +3.5 ps and more, pair inputs +7.4 ps)
   * - accumulate loop
     - +14.1
     - ``u_rmw.sum[180]`` to ``u_rmw.sum[191]``, bank 2
   * - macro read
     - +83.8
     - macro ``rdata_out[59]`` to ``u_sram.bist_fail``, bank 3 lane 1
   * - crossings
     - +125.1
     - ``u_mbist.clearing`` to ``u_csr_sync.response_rdata[3]``
   * - reset
     - +666.8 (func), +76.5 (scan_capture, ``rst_core_n`` to ``import_ready``)
     - ``rst_core_n`` to the synchronizer bypass

The paths within 10 ps of zero are the port paths. The import inputs are bounded by
hold at FF, as :doc:`import_setup` records, and the pair inputs by the same skid-buffer
structure.

Own checks on the same final netlist
------------------------------------

.. code-block:: text

   SLVT share: PASS 7.88% of 112494 cells (8863 SLVT, limit 35%)
   clock gating: PASS 96.03% of 30941 flops behind a clock gate (29713, limit 92%)
   scan shift: PASS 32 chains, 30937 flops, 2919 shifted bits arrived after their chain's length (161 to 993), and again after a capture edge; no clock edge of 2116 came within 0.709 ns of a change of test_scan_en
   reset X: PASS on RTL, no control output unknown in 4065 samples after both resets
   reset X: PASS on build/facc/final/facc.v, no control output unknown in 4065 samples after both resets
   power: PASS (idle 9.0%, quarter 32.1% of sustained standard-cell power, parasitics extracted by the check)
   equivalence: PASS

Within ``make signoff`` the own checks stopped after the first, because the gating check
found no ``build/checks`` folder in the fresh clone. They were run again in the clone
with that folder made (``make -k checks``, 12 min 55 s) and all passed; the Makefile and
the check were fixed in a2fbe49.

The power check extracts its own parasitics and reads 92.6 mW of standard-cell power at
the sustained workload, where ``make views`` with the final SPEF reads 114.2 mW on the
same layout. Both give the idle and quarter shares within their limits. The cause of the
difference was not found.

After the run
-------------

The slack miss was closed by a scripted step at the end of the ECO (commit 5dc5a9d): the
RVT cells of a path still short of setup go to their LVT twins, which keep footprints and
pins, and are taken back if hold fails. It swapped one cell, the capture register
``u_drain.busy``. A sign-off run of slack and electrical alone on that layout passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   SIGNOFF PARTIAL facc (not signed off): 2 passed

The clock check's port skew was not attempted. The 52 registers over the limit at SS are
30 import entries of the bank queues, 15 ``pick_data`` registers of the bank queues and
7 entries of the drain's output buffer, whose clock arrives up to 45 ps after the mean
(the limit is 35.45 ps, 5% of the period). The second whole run had passed this check on
the layout of commit 3018515. Two causes show in the clock paths at SS (flow timing):

- the drain buffer's leaf gate ``clockgate$_1821`` is an RVT ``ICGx1`` (50.5 ps, against
  20 to 25 ps for the SLVT gates elsewhere), and the leaf buffer behind it takes 64 ps, so
  ``u_drain.buffer_data[5][79]`` is clocked at 457.6 ps against a mean of 412.3 ps
  (sign-off, midway between early and late). A repair after the tree had swapped the gate's Vt.
- the bank queues' registers hang behind leaf buffers loaded with 55 fF and 21 sinks
  (``clkbuf_leaf_66``), which land them 30 to 40 ps after the mean.

Putting the clock gates back to SLVT and keeping the repairs off them, and splitting the
loaded leaves, are the fixes to try; neither has been tried. No whole run has been made on
the layout after the swap.
