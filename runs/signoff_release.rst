Release run (commit 12ce57e)
============================

After the recorded run of :doc:`signoff_pass`, a second fresh clone of commit 12ce57e
under ``/work``, with an empty build folder, ran:

1. ``make THREADS=8 final views macro-lib``: every stage from synthesis to the final
   layout, the hand-off views and the macro's Liberty, 1,725 s, made while the
   sign-off command of the first clone was finishing. Every view of ``make views``
   built (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for each mode, pin
   order, scan chains, the three power reports with their activity files).
2. ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release``: make found every
   stage built and ran ``signoff run signoff/facc.toml -j 4 --release`` with the own
   checks beside it, 7,634 s (started 14:18 UTC, sign-off checks at four jobs).

The final DEF (sha256 83d57544) and netlist are the same as those of the first clone.

.. code-block:: text

   PASS  lock 2/2, placement 4/4, size 2/2, design 14/14, structure 7/7, grid 7/7,
         macros 7/7, crossings 17/17, equiv 6/6, lvs 7/7, rtl 6/6, coverage 3/3,
         bench 16/16, power 4/4, parasitics 3/3, electrical 19/19, slack 63/63,
         corners 14/14, routing 6/6, ir 2/2, gatesim 24/24, drc 3/3, mutants 2/2,
         exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30, goals 2/2,
         record 19/19
   SIGNOFF PASS facc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars, the record check compared the run's figures with the committed
row of ``runs/signoff.csv`` (19 of 19 items). Coverage (99.8% of lines and branches)
and mutants (96.7% of all, 95.0% of control) count the design's own bench alone.
Every bench run passed on RTL (``bench``) and on the synthesized and final netlists
(``gatesim``): ``test=sustained``, ``quarter``, ``idle``, ``convert``, ``directed``,
``drain``, ``ahb``, ``reset_core``, ``reset_fabric``, ``reset_both``, ``bist`` and
``bist`` with a macro fault.

Own checks beside it, on the same final netlist:

.. code-block:: text

   SLVT share: PASS 8.01% of 112627 cells (9017 SLVT, limit 35%)
   clock gating: PASS 96.03% of 30941 flops behind a clock gate (29713, limit 92%)
   scan shift: PASS 32 chains, 30937 flops, 2919 shifted bits arrived after their chain's length (161 to 993), and again after a capture edge
   reset X: PASS on RTL and on build/facc/final/facc.v
   power idle share: PASS 8.2%; power quarter share: PASS 31.5%
   power: PASS

Timing, port skew and IR drop equal those of :doc:`signoff_pass`: setup WNS +2.0 ps
at SS, hold +24.1 ps at SS and +4.6 ps at FF, port registers within -18.7 and
+27.7 ps of the mean at SS, IR drop 1.42% on VDD and 1.37% on VSS.
