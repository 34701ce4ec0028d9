Revision 1.3: fabric reset faults, a new layout with spare cells
================================================================

Revision 1.3 mends two faults of the fabric reset in the RTL and is laid out by a new
run of the whole flow from that RTL, with the outline, floorplan, pins, constraints and
scripts of 1.0, the changes of revision 1.1 in the committed RTL and the spare cells of
1.2 placed by a stage of the flow (design plan, sections RTL freeze and Spare cells).

The faults
----------

A fabric reset alone returned ``FORCE_SCALE`` and ``ENERGY_SCALE`` to 0 in the fabric
while the core kept its scales. Every configuration write sent the whole word
``{PORT_EN, FORCE_SCALE, ENERGY_SCALE}``, and the core loaded both scales from every word
it took, so the first write of ``CTRL.PORT_EN`` after such a reset put scales of 0 into a
running core. A pair was then converted at 2^0 into sums held at the earlier scales. The
configuration word now carries a load bit for each scale, set once software has written
that scale since the last fabric reset, and the core loads a scale only when its bit is
set.

``ahb_hreadyout`` and ``ahb_hresp`` were registers with a synchronous reset from the
fabric reset synchronizer, so the asynchronously asserted reset reached them only at the
next ``clk_fabric`` edge, and from power-up they were unknown until the first edge. They
are now forced to 1 and 0 by the synchronizer's output, which asserts with the pin, as
the pair, import and drain handshakes are with the core reset.

Tests
-----

The ``reset_fabric`` run of the bench now ends with three tests, each selectable alone
by its own name. They were run on the RTL before the mend (revision 1.2's RTL) and after
it, with the simulator's default seed:

.. list-table::
   :header-rows: 1

   * - test
     - before the mend
     - after
   * - ``reset_fabric_ahb``: the two outputs 0.1, 0.3 and 0.5 ns after ``rst_fabric_n``
       falls in each wait state of a ``STATUS`` read and in both ERROR cycles of a word
       read of 0x006, and from power-up
     - FAIL: 62 samples not at 1 and 0, the first 0.3 ns after power-up
       (``hreadyout x hresp x``)
     - pass
   * - ``reset_fabric_scales``: a fabric reset after scales of 21, then ``PORT_EN`` alone,
       or after a write of one scale or both, and a known pair (slots 140 and 268)
     - FAIL: slot 140 drained as (1, 0, 0, 1), expected (2097152, -1048576, 524288,
       2097152)
     - pass
   * - ``reset_fabric_copy``: a fabric reset at 0.4, 1.0 and 1.6 ns into each fabric cycle
       of a scale copy (7 cycles), then ``PORT_EN`` alone and the known pair
     - FAIL: slot 140 at neither the old scales nor the new ones (27, 21)
     - pass; the new scale reached the core in 20 of 27 cut copies

The three were added to ``reset_fabric`` rather than run alone, since the design check of
the sign-off command allows at most 12 bench runs. With a trimmed bench, the single-scale
cases were also seen to fail alone on the old RTL (the energy at 1 instead of 2^21 after
``FORCE_SCALE`` alone). Every other bench run passes on both.

Flow
----

Synthesis gave 89,696 cells with 30,945 registers (four more than 1.1: the two written
bits and the two load bits of the held word). The spare stage runs on the clock-tree
database and found 288 endpoints within 10 ps, whose paths hold 1,151 cells:

.. code-block:: text

   spares: keep-out of 1151 cells on the paths to 288 endpoints within 10.0 ps
   spares: 132 groups on 19 by 10 squares of 15.0 um, 1 beyond clock reach at their target
   spares: 1716 spare cells in 132 groups, 132 tie nets
   spares: 0 spare flops and gates beyond 10 um of the pins of an ungated or root-level clock net

Of 138 squares with rows over half their area, 6 have no free place outside the
keep-out, so 132 groups stand, 1,716 cells on 192.5 um2.

First whole run: port skew
--------------------------

The first layout (final DEF sha256 f7449edb, commit 2ac54db) routed with no marker and
ended the routed repair at +1.85 ps of setup and +10.21 ps of hold in the flow's timing.
``make signoff SIGNOFF_ARGS=--record`` in the development checkout took 8,025 s (the
sign-off command 6,880 s at four jobs, 23.9 GB at most) and failed one check:

.. code-block:: text

   FAIL  clocks       18 of 24 items passed, 6879 s
           fail port_skew/func/SS/clk_core: 0.073304 ns (at most 0.03545), gen_bank[2].u_bank.force_lane_scale[8]$_DFF_P_/CLK at 0.4329, mean 0.3595; 458 of 30777 port registers over
   SIGNOFF FAIL facc (not signed off): 27 passed; failed: clocks

The same miss showed in ``func`` and ``scan_capture`` at SS, TT and FF. Every other
check passed, slack among them (setup +1.97 ps, hold +10.2 ps), and so did every own
check and the equivalence proof beside it.

The clock arrival of every ``clk_core`` register, read from the flow's database at SS,
gave 456 registers more than 35.45 ps after the mean, all behind six buffers that hang
on one trunk net, ``clknet_6_3__f_clk_core``: 306 of them behind ``clkbuf_leaf_72`` and
``clkbuf_leaf_73``, 66 to 78 ps late. At the clock tree stage the same registers lay
7 ps after the mean on average. The trunk's driver at x = 128 um also fed the clock
buffer of the macro ``gen_bank[4].u_bank.gen_lane[2]``, 164 um away at the east edge.
The clock tree stage hangs each macro on the tree net whose arrival best meets its aim
and, among those within 10 ps of it, the nearest, and with placement parasitics on M5
that long branch looked cheap. Routed on M6 and M7 it slowed the whole trunk: 171 ps of
slew at ``clkbuf_leaf_11``, 231 ps at the far macro buffer. The routed repair's clock
trim stepped the Vt of 95 leaf cells and was taken back, since it cost 22 ps of setup,
and could not reach a trunk in any case.

Two tries to keep far nets off the choice were stopped at the clock tree stage. With no
tree net beyond 60 um, the east macros found no net near their aim and were clocked up
to 44 ps after their registers (one from another macro's clock net). With the macro's
buffer moved beside a far source, the two rounds that correct each macro's arrival did
not settle: one macro ended 232 ps after its registers and another 174 ps ahead.

A third try kept every choice of the tree stage and then gave each macro whose source
driver lies more than 60 um away a repeater (the macro buffer's cell) beside that driver,
so that the long wire hangs on the macro's own branch (commit 85965ec). Four macros took
one:

.. code-block:: text

   cts: gen_bank\[1\].u_bank.gen_lane\[2\].u_sram.u_macro given a repeater beside clkbuf_6_5__f_clk_core, 73.8 um from its pins
   cts: gen_bank\[4\].u_bank.gen_lane\[1\].u_sram.u_macro given a repeater beside clkbuf_6_7_0_clk_core, 61.0 um from its pins
   cts: gen_bank\[4\].u_bank.gen_lane\[2\].u_sram.u_macro given a repeater beside clkbuf_6_3__f_clk_core, 165.6 um from its pins
   cts: gen_bank\[4\].u_bank.gen_lane\[3\].u_sram.u_macro given a repeater beside clkbuf_6_7_0_clk_core, 99.0 um from its pins

Those macros were clocked between 31 ps ahead of their registers and 9 ps after them at
the tree stage, against about 60 ps ahead for the rest. On the routed layout no register
lay more than 32 ps from the mean at SS (from 456 over 35.45 ps), and setup stood at
-119.3 ps (TNS -2,052 ps) before the routed repair, against -92.2 ps in the first
layout. The routed repair did not converge. Its rerouting after the second limit round
still left 250 to 850 router violations after about 30 minutes, nearly all on M6 in the
channel at x = 150 to 172 um, y = 15 to 45 um, where the congestion report shows
horizontal edges at twice their capacity. The run was stopped and the repeaters were
taken back (commit 477ecb7), so the flow builds the first layout again. A first run of
this stage had a session of the routed repair left over from a stopped try running
beside it and writing to the same folder, so it was repeated alone, with the same
outcome.

A fourth try made the same move inside the clock tree stage, but gave each of the four
far branches a repeater beside its source's driver on that driver's input net, so that
the repeater is a sibling of the driver and sees about the same arrival. At the end of
the tree stage the macros stood 51 to 75 ps ahead of their registers, and the far one of
bank 4 lane 2 26.6 ps ahead. On the routed layout every register lay within -15.2 and
+34.4 ps of the mean at SS, with setup at -127.4 ps (TNS -1,908 ps) before the routed
repair, against -92.2 ps (TNS -2,769 ps) in the first layout. The routed repair's first
round rerouted 3,287 nets and closed with no marker, but its second round (338 nets
after the limit repair) left 1,067 markers. Routing once more from the router's own
wires left 118, and routing every signal wire anew from the global routes, clock wires
kept, left 63 and then about 70: nearly all on M6 over the macro pair of bank 2 lanes 2
and 3 and bank 3 lanes 0 and 1 (x = 158 to 175 um, y = 10 to 55 um), the only
horizontal layer over the macros, as in the third try. The run was stopped and the
change was not committed. The placement is that of the first layout in every try, so
the crowding over that pair comes from where the routed repair puts its cells, which
any change to the clock tree moves; the first layout's routed repair happened to
close there.

Second layout: long macro branches on the routed database
---------------------------------------------------------

The move is therefore made after the routed repair, on the routed database of the first
layout, by a stage of its own between the routed repair and the final stage
(``flow/branches.tcl``, commit 404566b). Each macro clock buffer whose source driver
lies more than 60 um away takes a repeater (the macro buffer's cell) beside that driver,
on the driver's input net, and only the clock nets concerned are routed again:

.. code-block:: text

   branches: gen_bank\[1\].u_bank.gen_lane\[2\].u_sram.u_macro_clock_buffer branch of 76.4 um starts at a repeater beside clkbuf_6_5__f_clk_core, on clknet_5_3_0_clk_core
   branches: gen_bank\[4\].u_bank.gen_lane\[1\].u_sram.u_macro_clock_buffer branch of 62.3 um starts at a repeater beside clkbuf_6_7_0_clk_core, on clknet_5_3_0_clk_core
   branches: gen_bank\[4\].u_bank.gen_lane\[2\].u_sram.u_macro_clock_buffer branch of 163.5 um starts at a repeater beside clkbuf_6_3__f_clk_core, on clknet_5_1__f_clk_core
   branches: gen_bank\[4\].u_bank.gen_lane\[3\].u_sram.u_macro_clock_buffer branch of 96.9 um starts at a repeater beside clkbuf_6_7_0_clk_core, on clknet_5_3_0_clk_core
   branches: 9 nets routed again
   route: 0 markers left
   branches: after the move, worst setup slack -46.89 ps, hold 7.98 ps
   branches: 406 hold buffers on input paths short of setup
   branches: 762 nets routed again
   route: 0 markers left
   branches: after the repair, worst setup slack 4.23 ps, hold 10.21 ps
   branches: clock trim swapped 11 cells; worst setup 4.23 -> 4.23 ps, hold 10.21 -> 10.21 ps

After the move, 70 endpoints missed setup, 62 of them ``u_import.entry_data`` registers
behind the trunk that had been late. Their capture clock came about 60 ps earlier, and
their input paths still held the hold buffers sized for the late clock (eight in series
on ``import_data[126]``). As in the routed repair, the hold buffers on input paths short
of setup were taken out and put back from SLVT buffers alone, and setup and hold were
repaired once. Branches whose registers all lay more than 30 ps from the mean then
stepped the Vt of their leaf cells (11 cells), at no cost in setup or hold.

The final stage re-extracts the layout: setup +5.94 ps, hold +10.21 ps, TNS 0, no slew,
load or fanout violation, final DEF sha256 99044f28. The clock arrival at SS of every
``clk_core`` register (30,778, macros left out), read from the flow's database and
parasitics of the stage, lay within -17.1 and +29.7 ps of the mean (390.8 ps), against
up to +78 ps after it in the first layout. The macros' clock pins, read the same way on the final
database and parasitics, see their clock at 318.7 to 370.3 ps, so each is still clocked
ahead of the mean of the registers; the latest is bank 4 lane 2, whose branch of 164 um
now starts at its own repeater.

Sign-off figures of the first layout
------------------------------------

Every check but clocks passed in the first whole run:

.. code-block:: text

   PASS  lock 2/2, placement 4/4, size 2/2, structure 7/7, design 14/14, equiv 6/6,
         grid 7/7, lvs 7/7, crossings 17/17, rtl 6/6, bench 16/16, macros 7/7,
         parasitics 3/3, electrical 19/19, slack 63/63, corners 14/14, power 4/4,
         coverage 3/3, routing 6/6, ir 2/2, gatesim 24/24, drc 3/3, mutants 2/2,
         exceptions 3/3, constrained 26/26, sdc 30/30, goals 2/2
   FAIL  clocks 18/24
   figures: synth_cells=89676 cell_area_um2=20828 power_mw=176.35 setup_slack_ns=0.001972
            hold_slack_ns=0.010201 timed_endpoints=2.9602e+05

IR drop was 1.67% on VDD (11.7 mV, at a macro clock buffer of bank 3) and 1.38% on VSS
(limit 2.4%). Coverage was 99.8% of lines and branches, mutants 96.7% of all and 95.0%
of control, with survivor 108 (equivalent, as before). Clock slew was 42.3 ps at TT
(limit 60). The own checks and the equivalence proof beside it passed on the same final
netlist:

.. code-block:: text

   SLVT share: PASS 9.73% of 114043 cells (11099 SLVT, limit 35%)
   clock gating: PASS 95.62% of 31077 flops behind a clock gate (29715, limit 92%)
   scan shift: PASS 32 chains, 30941 flops, 2915 shifted bits arrived after their chain's length (165 to 993), and again after a capture edge
   reset X: PASS on RTL and on build/facc/final/facc.v
   power idle share: PASS 8.8%; power quarter share: PASS 32.2%
   equivalence: PASS

The views' power at TT with the final SPEF was 10.06, 37.20 and 115.91 mW of standard
cells idle, at quarter load and sustained (8.7% and 32.1%). The timing models agreed with
the routed design within 2.5 ps on 69 arcs (``make model-check``). These figures rest on
the typical-only macro view and are estimates where they involve the macros. The run's
rows were not committed to ``runs/signoff.csv``, which still holds the record of 1.0,
because the run did not pass.

Sign-off of the second layout
-----------------------------

``make THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record signoff`` in the development
checkout at commit 404566b took 8,708 s, the sign-off command 7,521 s at four jobs. The
stages up to the routed repair were copied from the build folder of the fresh clone of
commit e531f78 that ``.ci/run`` had built (the same inputs, so ``make`` kept them), and
``make final`` had built the new stage and the final stage just before:

.. code-block:: text

   PASS  lock 2/2, size 2/2, design 14/14, structure 7/7, grid 7/7, equiv 6/6,
         crossings 17/17, lvs 7/7, placement 4/4, macros 7/7, bench 16/16,
         coverage 3/3, rtl 6/6, power 4/4, electrical 19/19, parasitics 3/3,
         slack 63/63, corners 14/14, ir 2/2, routing 6/6, gatesim 24/24, drc 3/3,
         mutants 2/2, exceptions 3/3, constrained 26/26, clocks 24/24, sdc 30/30,
         goals 2/2
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=89676 cell_area_um2=20820 power_mw=176.28 setup_slack_ns=0.011209
            hold_slack_ns=0.010201 timed_endpoints=2.9602e+05
   SIGNOFF PASS facc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew now holds at every corner and in every mode:

.. code-block:: text

   port_skew/func/SS/clk_core: 0.028919 ns (at most 0.03545), gen_bank[4].u_bank.bist_wdata_q[62]$_DFFE_PP_/CLK at 0.3888, mean 0.3599; 0 of 30777 port registers over
   port_skew/func/TT/clk_core: 0.024495 ns (at most 0.03545), gen_bank[2].u_bank.force_lane_scale[8]$_DFF_P_/CLK at 0.2963, mean 0.2719; 0 of 30777 port registers over
   port_skew/func/FF/clk_core: 0.024619 ns (at most 0.03545), gen_bank[4].u_bank.bist_wdata_q[10]$_DFFE_PP_/CLK at 0.2471, mean 0.2225; 0 of 30777 port registers over
   slew/func/TT: 42.347 ps (at most 60), gen_bank[1].u_bank.u_rmw.sum[198]$_DFFE_PP_/CLK; 0 of 30945 pins over

Setup slack was +11.2 ps at SS (``drain_ready`` to ``u_drain.busy``), +90.8 ps at TT
and +131.4 ps at FF; hold +27.8 ps at SS and +10.2 ps at FF. IR drop was 1.63% on VDD
(11.4 mV, at the macro clock buffer of bank 3 lane 0) and 1.38% on VSS (limit 2.4%).
Coverage was 99.8% of lines and of branches; mutants 96.7% of all and 95.0% of control
by the design's own bench alone (the figures that bind at a release), the survivor 108
as in the earlier releases (design plan, section Mutants left alive). Every bench run passed on RTL and on the synthesized and
final netlists, the new ``reset_fabric`` tests and MBIST with its macro fault among
them. The own checks and the equivalence proof beside it passed on the same final
netlist:

.. code-block:: text

   SLVT share: PASS 9.71% of 114049 cells (11078 SLVT, limit 35%)
   clock gating: PASS 95.62% of 31077 flops behind a clock gate (29715, limit 92%)
   scan shift: PASS 32 chains, 30941 flops, 2915 shifted bits arrived after their chain's length (165 to 993), and again after a capture edge
   reset X: PASS on RTL and on build/facc/final/facc.v
   power idle share: PASS 8.8%; power quarter share: PASS 32.2%
   equivalence: PASS

The views of the same layout give 10.12, 37.26 and 115.85 mW of standard-cell power at
TT idle, at quarter load and sustained (8.7% and 32.2%), and the timing models agree
with the routed design within 2.5 ps on 69 arcs (``make model-check``). A fresh clone of
commit 404566b with an empty build folder rebuilt every stage from the RTL with
``make THREADS=8 final views macro-lib`` in about 35 minutes (06:34 to 07:09 UTC, beside
the start of the run above) and gave the same final DEF
(sha256 99044f28).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (sign-off, recorded)
     - 1.3 first layout (sign-off)
     - 1.3 second layout (sign-off, recorded)
   * - setup WNS at SS
     - +2.2 ps
     - +2.0 ps
     - +11.2 ps
   * - hold at FF
     - +5.7 ps
     - +10.2 ps
     - +10.2 ps
   * - port skew at SS
     - +27.7 ps
     - +73.3 ps (limit 35.45), FAIL
     - +28.9 ps
   * - spare groups
     - 134
     - 132
     - 132
   * - standard-cell power, sustained (TT)
     - 114.74 mW
     - 115.91 mW
     - 115.85 mW
   * - IR drop, VDD
     - 1.42%
     - 1.67%
     - 1.63%

Release bars
------------

``make THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release signoff`` in the fresh clone of
commit 404566b, brought up to commit f06d694 that holds the record's rows (documents
alone, so ``make`` kept every stage), ran from 09:02 to 10:53 UTC (6,616 s):

.. code-block:: text

   PASS  placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7, crossings 17/17,
         equiv 6/6, lvs 7/7, bench 16/16, rtl 6/6, macros 7/7, parasitics 3/3,
         electrical 19/19, slack 63/63, corners 14/14, coverage 3/3, power 4/4,
         routing 6/6, ir 2/2, gatesim 24/24, drc 3/3, mutants 2/2, exceptions 3/3,
         clocks 24/24, constrained 26/26, sdc 30/30, goals 2/2, record 19/19
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS facc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check found the run's figures equal to the committed rows (19 of 19 items),
and the final DEF was the same (sha256 99044f28). The clone stood outside the project's
folder, so the lock check had nothing to compare there; in the recorded run it passed
(2 of 2), and ``signoff lock`` in the development checkout afterwards gave ``LOCK PASS``
(0 of 4 locked files missing or changed). The own checks and the equivalence proof
beside it passed again with the same figures (SLVT 9.71%, clock gating 95.62%, 32 scan
chains, reset X, power idle 8.8% and quarter 32.2%, equivalence).
