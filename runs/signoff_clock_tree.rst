Whole sign-off run on the kept clock tree (commit 5e99975)
==========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` ran in a fresh clone
of commit 5e99975 under ``/work``, with an empty build folder. Make built synthesis to
the final views and the hand-off views, then ran the sign-off command with the
project's own checks beside it: 9,395 s for the whole command, about 7,440 s of it
the sign-off (clocks and sdc finish last). The final DEF (sha256 83d57544) was the same
as that of the flow run of the same commit in the working tree.

.. code-block:: text

   PASS  lock 2/2, size 2/2, placement 4/4, structure 7/7, design 14/14, grid 7/7,
         equiv 6/6, crossings 17/17, macros 7/7, lvs 7/7, coverage 3/3, bench 16/16,
         rtl 6/6, parasitics 3/3, electrical 19/19, corners 14/14, slack 63/63,
         power 4/4, routing 6/6, ir 2/2, gatesim 24/24, drc 3/3, mutants 2/2,
         exceptions 3/3, constrained 26/26, sdc 30/30, goals 2/2
   FAIL  clocks       24 of 26 items passed
         fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row facc:clocks:port_skew/func/SS/clk_core: remove the row
         fail pending/port_skew/scan_capture/SS/clk_core: nothing fails under the pending row facc:clocks:port_skew/scan_capture/SS/clk_core: remove the row
   SIGNOFF FAIL facc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the design passed. The clock check failed only on its two pending rows,
which listed the port skew of the closing run: the port skew now passes at every
corner, and a pending row under which nothing fails is itself a failure. The rows are
removed at the next commit, and the block is signed off only once a whole run of a
commit without them ends SIGNOFF PASS; that run has not been made.

Timing
------

From the sign-off's own reports (``timing/MODE/CORNER/sta.tsv``), in ps:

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
of ``clockgate$_1721``), accumulate loop +9.6, other register paths +8.7 (bank queue
to a lane's converter), macro read +92.3, crossings +98.3, reset +665.5 (+79.9 in
``scan_capture``, through the synchronizer's bypass). The ports and the accumulate loop
lie within 10 ps of zero; the drain's stall paths are held there by the port-skew
window, which leaves their clock gates no later clock.

Clock arrivals at the ``clk_core`` registers (30,778 sinks, macros left out), read
from the same reports against their mean:

.. code-block:: text

   SS  mean 402.6 ps, earliest -18.7 (u_drain.drain_data[23]), latest +27.7 (u_drain.drain_data[4]), over 35.45: 0
   TT  mean 307.0 ps, earliest -16.5, latest +20.5, over 35.45: 0
   FF  mean 252.5 ps, earliest -14.7, latest +20.9, over 35.45: 0

against -34.8 to +48.6 ps at SS on the closing layout by the flow's reading (sign-off:
52 registers over, worst +45.3 ps).

Own checks on the same final netlist
------------------------------------

Run beside the sign-off by ``make signoff``: SLVT share 8.01% (9,017 of 112,627),
gating 96.03% (29,713 of 30,941 flops), scan shift through 32 chains (30,937 flops,
2,919 bits, again after a capture), no unknown control output after reset on RTL and
netlist, power (own extraction, read back) 112.89 mW sustained with idle at 8.2% and
quarter at 31.5%. ``make equivalence`` on the same netlist: equivalent (44 s).
``make views`` gave 114.73 mW sustained on the final SPEF (idle 8.1%, quarter 31.4%).
