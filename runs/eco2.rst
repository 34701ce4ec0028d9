ECO 2: spare cells in the 1.1 layout
====================================

ECO 2 puts 134 groups of spare cells into the final layout of release 1.1 (final DEF
sha256 e6344786), so that later fixes can be made in metal alone, and is released as
1.2. The rule, the group's mix and the stage are in the design plan, section ECO 2.
Figures below come from commit becbaa2 unless a run names another.

The stage
---------

``make eco2-final`` rebuilt the 1.1 database first (the same final DEF, e6344786, from
the 1.0 final DEF 83d57544) and ran the ECO stage in about eight minutes: placement
23 s, the scratch route 273 s, the join, fill and views under a minute, and the
keep-out's timing in six sessions side by side. The final DEF is ``bb627429``; the
stage wrote the same DEF from the development folder, from ``make`` at commit becbaa2
and again at commit 392a3db, whose only change to the stage is the clock-reach rule
below.

.. code-block:: text

   eco2: start layout build/facc_eco1/final/facc.def, sha256 e6344786..., 207069 cells
   eco2: a group holds 13 cells on 1.458 um2
   eco2: keep-out of 56 endpoints, 32 from the 1.1 sign-off run
   eco2: keep-out holds 554 cells and 525 nets
   eco2: clk_core has 4804 nets: 210 ungated, 193 root-level, 112 trunk, 4289 leaf
   eco2: clk_fabric has 25 nets: 11 ungated, 0 root-level, 2 trunk, 12 leaf
   eco2: 134 groups on 19 by 10 squares of 15.0 um, 1 beyond clock reach at their target
   eco2: 1742 spare cells in 134 groups, 134 tie nets
   eco2: 207 spares moved clear of the held wires, 11 start nets make way
   eco2: 115900 nets held as special wiring, 11 may make way, 134 tie nets to route
   eco2: 2 spare moves in 1 rounds to reach every pin
   eco2: 268 of 268 spare flops and gates within 10 um of an ungated or root-level net
         of a clock: 4 of both clocks, 2 of clk_fabric alone (north band)
   keep-out slack: PASS 109 guarded checks of 672 timed on 56 endpoints in 3 modes at
         SS and FF, worst change -0.11 ps (allowance -1 ps)

Of the 138 squares whose rows cover half or more, 4 lie wholly within the keep-out, so
the layout has 134 groups: 17 in the north band, 65 over the bank front ends and 52 in
the rows between and beside the macros. They add 1,742 cells and 195.4 um2, 0.95% of
the 1.1 cell area. The clock pins of the spare flops and clock gates lie 2.0 um on
average and 8.9 um at most from an ungated or root-level net of ``clk_core`` that drives
registers or clock gates (151 nearest an ungated net, 117 a root-level one), except the
two of group 134 in the north-east corner over the AHB slave, which lie 16 and 18 um
from one and within 3.3 um of an ungated net of ``clk_fabric``. Groups 132 and 133 reach
both clocks within 10 um.

.. image:: ../doc/images/facc_eco2_spares.png
   :alt: layout of 1.2 with the 134 spare groups outlined in yellow

What the first tries found
--------------------------

The first placement put the groups where the legalizer found room. With every start
wire held as special wiring, the router then stopped at 65 spare pins that it could not
reach (DRT-0073), and left 305 shorts and spacing markers against the flops' and clock
gates' own metal 2, which the router cannot move away from held wires. The start
layout's metal 2 runs over nearly every free site: 1,797 nets crossed the first places
of the spares, and no place within 10 um of one flop was clear of them on all four of
its metal 2 tracks.

Two changes followed. The placement now checks each spare against the held wires: every
pin that it connects must have a free spot for a via on some metal 2 track, and its own
metal 2 must meet no wire along the track within an end-of-line space, nor a wire end
on the next track. Where no place within 10 um is clear, the flop or gate takes the
place with the fewest start nets in its way, none of them a clock net or in the
keep-out, and those nets (11, each listed in ``yielding_nets.txt`` with the spare that
needs it) are left as ordinary wiring that the router may move. The route then moves
any spare that is still out of reach to the next clear place and routes again; two
inverters moved once. A first route that kept iterating on 7 markers against held wires
was stopped by hand, and the route now ends a try after 20 iterations.

The sign-off grid check of the first final layout failed: the fill added after the join
had its supply pins on no net, because a database read from DEF keeps no connection
rules. The final stage now adds the grid's rules again before it connects the fill.

Before and after
----------------

The keep-out's endpoints in the stage's own timing, on the start and the final layout,
with the parasitics read ahead of the constraints as sign-off reads them (ps, worst of
the 56 endpoints, and the worst change of a check that was within 10 ps):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - before
     - after
     - guarded checks
     - worst change
   * - func, SS, setup
     - +0.62
     - +0.81
     - 45
     - -0.11
   * - func, SS, hold
     - +24.86
     - +24.86
     - 0
     -
   * - func, FF, setup
     - +116.39
     - +116.39
     - 0
     -
   * - func, FF, hold
     - +5.37
     - +5.36
     - 10
     - -0.00
   * - scan_capture, SS, setup
     - +0.81
     - +0.81
     - 34
     - -0.11
   * - scan_capture, FF, hold
     - +5.37
     - +5.36
     - 10
     - -0.00
   * - scan_shift, FF, hold
     - +5.37
     - +5.36
     - 10
     - -0.00

Two outputs moved by more than 1 ps on checks that were not within 10 ps:
``drain_valid`` hold by -13.5 ps at SS (90.4 to 76.9 ps) and -8.4 ps at FF (41.6 to
33.2 ps), and ``drain_valid`` and ``import_ready`` setup by +7.5 ps at SS. The cause is
the port budgets' reference: the register nearest the mean clock arrival changed from
``u_drain.buffer_data[0][149]`` to ``gen_bank[2].u_bank.u_queue.pick_data[124]``, two
registers within 0.1 ps of the mean, after the spares' coupling moved the arrivals by
hundredths of a picosecond. Every other check of the keep-out moved by 0.52 ps or less.

The recorded sign-off run
-------------------------

``signoff run signoff/facc_eco2.toml -j 4 --record`` ran on the final database of
commit becbaa2 (DEF ``bb627429``) in the project's build folder, from 11:29 to 13:34 UTC
(7,493 s), beside the own checks, the views and the first trial:

.. code-block:: text

   PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, grid 7/7, design 14/14,
         macros 7/7, frozen 8/8, equiv 6/6, crossings 17/17, lvs 7/7, coverage 3/3,
         rtl 6/6, parasitics 3/3, electrical 19/19, bench 16/16, slack 63/63,
         corners 14/14, power 4/4, ir 2/2, routing 6/6, drc 3/3, gatesim 24/24,
         mutants 2/2, clocks 24/24, constrained 26/26, exceptions 3/3, sdc 30/30,
         goals 7/7
   goals: cells_added 1608 (at most 1742), cells_removed 0 (at most 0),
          cells_resized 0 (at most 0), cells_moved 0 (at most 0),
          nets_rerouted 145 (at most 145)
   frozen: ports, logic, clock_tree, placement, pins, pin_order, outline: 0 changes;
           frozen.except allows 134 changes (logic) and 268 (clock_tree)
   figures: cell_area_um2=20818 power_mw=175.27 setup_slack_ns=0.002217
            hold_slack_ns=0.0057 wire_length_um=1.1554e+06
   SIGNOFF PASS facc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record wrote the 17 figures of ``facc_eco2`` into ``runs/signoff.csv``. The frozen
check counts 1,608 cells added, 134 fewer than the 1,742 spares that the final DEF
holds. One cell a group is not counted; the check's report does not name the cells
that it counts, and 1,608 is the number of spares other than the tie-low cells. The
goal holds either way. MBIST,
with the macro fault, and every bench run pass on the final netlist (``gatesim``).

Sign-off slack of 1.1 (the release-bar run of d9b819b) and 1.2, in ps:

.. list-table::
   :header-rows: 1

   * - check
     - 1.1
     - 1.2
     - path of 1.2
   * - setup, func and scan_capture, SS
     - +1.93
     - +2.22
     - ``drain_ready`` to ``clockgate$_1721/ENA``
   * - setup, func and scan_capture, FF
     - +116.88
     - +116.76
     - ``drain_ready`` to ``clockgate$_1715/ENA``
   * - hold, every mode, SS
     - +24.08
     - +24.08
     - a bank queue's scan input
   * - hold, every mode, FF
     - +5.79
     - +5.70
     - ``import_data[95]`` to ``u_import.entry_data[1][95]``
   * - IR drop, VDD and VSS
     - 1.42%, 1.37%
     - 1.42%, 1.37%
     -
   * - power at the sustained workload (sign-off)
     - 175.26 mW
     - 175.27 mW
     -

The 75 checks of the keep-out at sign-off (``eco/eco2/keepout.txt``) changed by
-0.09 ps at worst, and no endpoint of the whole design that was within 20 ps lost more
than 0.45 ps (setup at ``gen_bank[3].u_bank.gen_lane[0].u_convert.shift_class``, 18.1
to 17.7 ps). Port registers stay within 27.7 ps of the mean at SS (limit 35.45) and the
clock slew at 40.6 ps at TT.

An earlier start of this run, on the first final layout, was stopped after its grid
check failed on the fill's supply pins (see above).

Spare flops and clock reach: the trial
--------------------------------------

``make eco2-trial`` makes a metal-only change on a scratch copy of 1.2: two spare flops
become registers, each clocked from the inventory's nearest ungated or root-level net of
its clock and loading the output of the nearest register of that clock. The change frees
the two spares and their tie nets from ``dont_touch``, moves their clock and data pins
off the tie nets, and routes the six changed nets with every other wire held; the route
may move no cell. ``signoff run signoff/facc_eco2_trial.toml --only frozen,timing`` then
judges it against 1.2 with ``base_layers`` kept.

The first trial, on the first final layout of the stage (DEF sha256 f31d3e03, which
differs from the released one only in the fill's supply connections), took
``spare_channel_g033_dff`` onto ``clknet_4_2__f_clk_core``, an ungated net 0.00 um from
its clock pin, and ``spare_north_g133_dff`` onto ``clknet_leaf_4_clk_fabric`` (2.25 um):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   FAIL  clocks       21 of 24 items passed
         fail slew/func/TT: 80.218 ps (at most 60), spare_channel_g033_dff/CLK; 1 of 30943 pins over
   PASS  sdc          30 of 30 items passed
   figures: setup_slack_ns=0.002767 hold_slack_ns=0.004614
   SIGNOFF FAIL facc_eco2_trial (not signed off): 8 passed; failed: clocks

The frozen check confirmed a metal-only change (every cell of 1.2, fill included, in its
master and place), and setup and hold held in every mode. The core register failed the
clock slew limit: ``clknet_4_2__f_clk_core`` is a trunk of the tree, a net that drives
only further clock buffers over long wires, and a branch tapped from it reached the
flop with 80 ps of slew at TT against 60. The finding was put into the rule: a trunk net
no longer counts for a spare's clock reach. The inventory gives the nearest ungated or
root-level net that drives registers or clock gates, and the stage fails if a spare
flop or clock gate lies more than 10 um from one of either clock. The placement aim,
which counts trunk wires as before, left every group within that reach (2 flops and
gates of group 134 reach ``clk_fabric`` alone), so the layout did not change.

The second trial, with the rule changed, ran the same steps on a copy of the stage's
output of commit 392a3db (the same DEF, ``bb627429``), with the configuration's
``eco`` and ``trial`` folders pointed at that copy (``-D``). It took
``spare_channel_g027_dff`` onto ``clknet_leaf_8__032222_``, a root-level net that
drives registers, 0.01 um from its clock pin, and ``spare_north_g133_dff`` onto
``clknet_leaf_4_clk_fabric`` as before. The router reached every pin without moving a
cell:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
         base_layers, ports, pins, pin_order, outline: 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
         slew/func/TT: 40.629 ps (at most 60); 0 of 30943 pins over
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   figures: setup_slack_ns=0.004609 hold_slack_ns=0.005579
   SIGNOFF PARTIAL facc_eco2_trial (not signed off): 9 passed

``make build/facc_eco2_trial/join/facc.def`` at commit 392a3db built the same trial
DEF (sha256 0845770e) as the copy that this run judged. Both registers of the trial
are hooked, timed and within every clock limit by metal alone, so the spares serve a metal-only fix on either clock. The trial's two registers
drive nothing, so it says nothing of the slack that a real fix's new logic leaves. The
trial is not released.

Own checks on the spares
------------------------

The power and scan checks take the inventory (``SPARES``) and exempt exactly its
spares by name. On the final netlist of 1.2 (``make eco2-checks`` and the power report
of ``make eco2-views``):

.. code-block:: text

   SLVT share: PASS 8.00% of 114437 cells (9159 SLVT, limit 35%)
   clock gating: PASS 95.62% of 31075 flops behind a clock gate (29713, limit 92%)
   spares: 1742 in the inventory, 134 scan flops among them exempted from the chains
   scan shift: PASS 32 chains, 30937 flops, 2919 shifted bits arrived after their chain's length (161 to 993), and again after a capture edge
   reset X: PASS on RTL, no control output unknown in 4065 samples after both resets
   reset X: PASS on build/facc_eco2/final/facc.v, no control output unknown in 4065 samples after both resets
   power idle wires: 13 drivers without wires (limit 100), 1608 more on spare cells exempted
   power idle: standard cells 9.32 mW; quarter 36.01 mW; sustained 114.74 mW (TT, final SPEF)
   power idle share: PASS 8.1%; power quarter share: PASS 31.4%
   equivalence: PASS (1.2 final netlist against the 1.1 final netlist, EQUIVALENT)

The spare flops count as flops without a gate, so the gating share fell from 96.03% to
95.62%. The spares' leakage adds 0.01 mW to the sustained standard-cell power at TT
(114.73 mW in 1.1); idle and quarter load are unchanged to two decimals.

Each guard was seen to fail on its old fault with the exemption on, on a scratch layout
with 61 spares:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - failure
   * - scan
     - the scan input of ``gen_bank[0].u_bank.bist_clear_q`` moved off the chain, so a functional flop is unstitched
     - ``scan shift: FAIL, 30936 flops on the chains, 30937 scan flops in the netlist besides 5 spares, first off the chains gen_bank[0].u_bank.bist_wen_q$_SDFF_PP0_``
   * - power
     - a SPEF that carries one net
     - ``power: FAIL, idle: 115943 drivers without wires besides 61 on spare cells (limit 100)``
   * - scan
     - an inventory that names a cell the netlist lacks, a wrong cell, or a name that is no spare's
     - ``... lists 1 cells that the design lacks, first spare_north_g099_dff``, and one failure each for the others

Tests changed in this revision
------------------------------

The 1.0 bench looked at the handshake outputs 1 ps after ``rst_core_n`` fell, which a
netlist with cell delays cannot meet. The interface specification now bounds it (the
outputs fall within 0.5 ns of the pin), and the bench judges the outputs from then on;
the edit keeps every line of the file in place, so ECO 1's bench patch applies
unchanged. ECO 2's own bench patch compares ``STATUS.RANGE_ANY`` and ``DROP_ANY`` with
the model on every STATUS read during traffic, to the due times that the specification
now states (a drop flag from the next read, a range flag within 64 core cycles, or 8
for a transfer alone), and raises every RANGE_FLAGS and DROP_FLAGS bit alone once.

Each changed check was seen to fail on a fault in a scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - failure
   * - reset bound, old 1.0 bench, 1.0 final netlist with the own checks' cell models
     - none (the 1 ps look against a 10 ps flop delay)
     - ``BENCH FAIL reset_core: ready or drain_valid did not fall at the core reset``; the new bench passes all 12 runs there
   * - reset bound
     - the reset gating of the six handshake outputs removed
     - ``BENCH FAIL reset_core: ready 11111 drain_valid 0 during core reset``
   * - fault bit, 8-cycle bound
     - ``RANGE_ANY`` raised 8 cycles late
     - ``BENCH FAIL convert: ... RANGE_ANY low since cycle 11730 (RANGE_FLAGS bit 4)``
   * - fault bit, drop bound
     - ``DROP_ANY`` raised 8 cycles late
     - ``BENCH FAIL directed: ... DROP_ANY low since cycle 11763 (DROP_FLAGS bit 4)``
   * - fault bit in traffic
     - ``RANGE_ANY`` only while quiet
     - ``BENCH FAIL directed: ... RANGE_ANY low since cycle 10607 (RANGE_FLAGS bit 0)``
   * - fault bit clear in traffic
     - ``RANGE_ANY`` also set by an import
     - ``BENCH FAIL sustained: ... RANGE_ANY high with every RANGE_FLAGS bit clear``
   * - each flag alone
     - ``RANGE_ANY`` blind to RANGE_FLAGS bit 13
     - ``BENCH FAIL convert: ... RANGE_ANY low since cycle 14937 (RANGE_FLAGS bit 13)``
   * - each flag alone, W1C of the others
     - a W1C that also clears the next bit up
     - ``BENCH FAIL convert: flag 1 after a W1C of every other bit: 0x028 reads 00000000, expected 00000002``

The 1.1 bench passes the four faults of the fault bits above that the new checks catch
in traffic or alone. Runs with the new checks, each ``--only`` and so PARTIAL:

.. list-table::
   :header-rows: 1

   * - sources
     - checks
     - result
   * - 1.0
     - lock, design, bench, coverage, mutants
     - bench 16 of 16, coverage 99.8% of lines and branches, mutants 96.7% and 95.0% of control (survivor 108), 744 s
   * - 1.1 (new 1.0 bench with ECO 1's patch)
     - bench, gatesim
     - bench 16 of 16, gatesim 24 of 24 on the 1.1 synthesized and final netlists, 1,276 s
   * - 1.2 (ECO 2's patch on top)
     - lock, design, bench, coverage, mutants; gatesim
     - bench 16 of 16, coverage 99.8%, mutants as for 1.0; gatesim 24 of 24, 734 s and 1,351 s

Weaknesses of the new checks: a lag of the fault bits under about 8 core cycles passes,
since every read crosses to the core, which alone takes at least 5 cycles, and in
traffic only the 64-cycle bound applies. The 0.5 ns reset bound rests on a timing run
of the reset pin to the outputs through the synchronizer's clear (290 to 353 ps at SS,
about 370 ps with the derate), which the sign-off command does not time, and the
bench's look sees the first edge after the fall only when the pin falls 0.5 ns or more
before it.
