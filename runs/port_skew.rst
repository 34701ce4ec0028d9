Port skew: the clock tree at the port registers
==============================================

The closing whole run (commit b622c74) failed the clock check at SS in ``func`` and
``scan_capture``: 52 of 30,777 port registers were clocked more than 35.45 ps (5% of the
period) after the mean arrival, the worst ``u_drain.buffer_data[5][79]`` 45.3 ps after
it. The same layout, with one LVT swap, stands at commit 5dc5a9d.

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.045299 ns (at most 0.03545), u_drain.buffer_data[5][79]$_DFFE_PP_/CLK at 0.4576, mean 0.4123; 52 of 30777 port registers over

How it was measured between runs
--------------------------------

A whole clock check takes most of an hour, so each step below was judged by the clock
arrival at SS of every ``clk_core`` register (30,778, macros left out), read from the
flow's own database and parasitics at the end of a stage, against their mean. On the
closing layout this count gave 53 registers over 35.45 ps, against the sign-off's 52;
its mean lies higher than the sign-off's, so only the offsets are compared.

Cause
-----

Three things spread the arrivals.

1. The tree builder sizes the clock gates itself, but balances the tree on the gates it
   starts from, which synthesis gives as RVT. At the end of the clock tree stage the
   arrivals spread over 72 ps (13.1 ps standard deviation) where the tree builder had
   reported 31 ps of skew; started from SLVT gates, the same step gave 62 ps (8.1 ps).
2. The repairs after the tree were free to resize the tree's buffers and gates. The
   drain's stall input ``drain_ready`` reaches the enables of the drain buffer's clock
   gates and the drain's counters through about 175 ps of logic after a 355 ps input
   delay, and the enable of a clock gate is due about 65 ps before its registers'
   clock. With the tree free, those paths were met by clocking the drain's registers
   late, which is how ``u_drain.buffer_data`` came to sit 45 ps after the mean.
3. Groups of BIST registers (``bist_wdata_q``, ``bist_expect_q``, ``u_mbist``) hang on
   gates whose tree nets end up late: 25 to 35 ps after the mean once routed.

Changes
-------

- Clock tree stage: the clock gates take the SLVT cell before the tree is built; after
  the tree, gates whose registers all lie more than 12 ps from the mean move to a tree
  net nearby whose arrival differs by that much (71 of 154 such gates moved); the tree's
  buffers and gates are then kept from resizing (``dont_touch``) for every later repair.
- Routed repair, after the limit rounds: a capture branch that still misses setup (a
  clock gate's enable, or the leaf buffer of a register) gets a delay buffer in front of
  it, only where its latest register stays within 28 ps of the mean and the functional
  paths around the branch keep the delay as setup and hold slack; a clock gate at the
  end of such a path first takes the SLVT cell, whose enable setup time is 34 ps against
  41 (LVT) and 57 (RVT). The last repair round then sizes no cell down, and drivers over
  a limit are sized up once more after it.
- Routed repair, last steps: branches whose registers all lie more than 22 ps from the
  mean step the Vt of their leaf buffer, of the gate above it, or of a cell further up
  whose registers are all late, faster or slower; the flavours share footprint and
  pins, so no wire moves. A second pass of delay buffers (within 32 ps, scan-in hold
  checked too) then takes the misses that are left.

Steps
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - arrivals against the mean (SS)
     - over 35.45 ps
     - setup (flow)
   * - closing layout
     - none
     - final
     - -34.8 to +48.6 ps, 10.5 ps deviation
     - 53 (sign-off: 52)
     - met after the LVT swap
   * - SLVT gates, tree kept
     - gates SLVT before the tree; tree cells ``dont_touch``
     - clock tree / routed
     - -24.6 to +37.9 / -26.4 to +35.3 ps, 8.1 ps
     - 45 / 0
     - -16.8 ps after the routed repair: the drain's stall paths
   * - tree kept, RVT gates
     - as above, gates left RVT, gates moved
     - clock tree
     - -32.7 to +38.6 ps, 12.8 ps
     - 83
     - not routed
   * - SLVT gates, gates moved
     - 71 gates moved to other tree nets
     - clock tree / routed
     - -25.1 to +32.9 / -26.3 to +36.3 ps, 7.1 ps
     - 0 / 3
     - -23.9 ps at the end of the routed repair, drain stall paths (TNS -202 ps)
   * - trim alone, on the routed layout of the second row
     - leaf Vt steps past 22 ps (52 cells in two rounds)
     - routed
     - -21.8 to +29.3 ps, 7.7 ps
     - 0
     - unchanged
   * - delay buffers, then a repair round with every reachable end closed
     - 17 branches behind delay buffers (2 ps margin), then ``repair_timing`` closing
       every reachable end
     - routed repair
     - not read
     - not read
     - -42.0 ps: a register output in bank 2 ended at 401 ps of slew; the round was
       dropped
   * - delay buffers, the routed repair's usual last round
     - as above, without the extra round
     - routed repair
     - not read
     - not read
     - -41.7 ps after the last round (from -10.1 ps), 3 slew misses: the round sized 12
       cells down
   * - last round without sizing down
     - ``-skip_size_down`` in the last round
     - final
     - -21.8 to +34.7 ps, 7.2 ps
     - 0
     - -1.36 ps on three drain endpoints (TNS -3.2 ps); one pin at 344 ps of slew
   * - 5 ps margin on the delay buffers
     - margin 5 ps instead of 2
     - routed repair
     - not read
     - not read
     - -23.3 ps after the delay buffers, -13.1 ps after the last round; stopped
   * - sizing after the last round, second pass, trim further up
     - drivers over a limit sized after the last round; a second pass of delay buffers
       (scan-in hold checked); the trim steps a cell further up a late branch
     - final
     - -21.8 to +27.5 ps, 7.2 ps
     - 0 (none over 30)
     - -1.33 ps on one gate enable (``clockgate$_1715``); no limit violation
