Runs
====

Every run is timed at SS (0.63 V, 100 C) with 5% derates on cells and nets, 10%
on the macros and 21 ps of setup uncertainty. Slack is in ps and area in um2 with
the macros. Figures that involve the macros rest on their typical-only view and
are estimates.

Runs marked scratch used an earlier RTL at ``NUM_BANKS = 7`` on an interim
floorplan: the floorplan script with the synthesized standard-cell area of
23,322 um2 (core 315.6 x 157.7 um) and no power grid, because the grid script of
that day stopped at PDN-0008 (a macro halo over the rows). The runs marked make
are ``make place`` on the committed flow.

.. list-table::
   :header-rows: 1

   * - run
     - banks
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - scratch, tree estimate
     - 7
     - synthesis
     - -128 (estimate)
     -
     -
     -
     -
     - 30,932
     - :doc:`synth_clock_estimate`
   * - scratch, ideal clocks
     - 7
     - synthesis
     - +5 (estimate)
     -
     -
     -
     -
     - 31,028
     - :doc:`synth_clock_estimate`
   * - scratch, scan enable at one period
     - 7
     - placement
     - -117.4
     - -43,527
     -
     -
     -
     -
     - :doc:`place_scan_enable`
   * - scratch, scan enable at two periods
     - 7
     - placement
     - -13.3
     - -21.3
     -
     -
     -
     -
     - :doc:`place_reset_sync`
   * - scratch, reset synchronizer fixed
     - 7
     - placement
     - +14.2
     - 0
     -
     -
     -
     - 35,815
     - :doc:`place_reset_sync`
   * - scratch, chains by location only
     - 7
     - clock tree
     - -33.3
     - -758
     - +1.2
     -
     -
     - 38,780
     - :doc:`cts_hold`
   * - scratch, chains grouped by clock gate
     - 7
     - clock tree
     - -48.2
     - -422
     - +3.8
     -
     -
     - 37,340
     - :doc:`cts_hold`
   * - scratch, stronger tree buffers
     - 7
     - detailed route
     - -47.6 (tree)
     - -2,532 (tree)
     - +4.9 (tree)
     - 1,507
     - 2,849
     - 37,724
     - :doc:`cts_hold`, :doc:`route_macro_edges`
   * - scratch, rows 1.08 um from the macros
     - 7
     - detailed route
     - -50.1 (tree)
     - -804 (tree)
     - +5.0 (tree)
     - 1,236
     - 2,962
     -
     - :doc:`route_macro_edges`
   * - current RTL
     - 7
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 28,433
     - :doc:`synth_clock_estimate`
   * - current RTL, committed floorplan
     - 7
     - placement
     - -37.7
     - -224
     -
     -
     -
     - 32,862
     - :doc:`synth_clock_estimate`
   * - make
     - 5
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 21,144
     -
   * - make
     - 5
     - placement
     - -31.5
     - -52.2
     -
     -
     -
     - 24,431
     -
   * - make
     - 5
     - detailed route
     - +7.3 (tree)
     - 0 (tree)
     - +5.1 (tree)
     - 1,622
     - 595
     - 26,051
     - :doc:`route_macro_edges`
   * - pin edges 0.012 um from M5 and M3, M6 reserve 10%
     - 5
     - detailed route
     -
     -
     -
     - 185
     - 4,023
     -
     - :doc:`route_pin_edges`
   * - pin edges by depth, macros moved singly
     - 5
     - detailed route
     -
     -
     -
     - 83
     - 61
     -
     - :doc:`route_pin_edges`
   * - pin edges by depth, back-to-back macros together
     - 5
     - detailed route
     - -1.8 (global routes)
     - -1.8 (global routes)
     - +5.8 (global routes)
     - 104
     - 0
     - 26,147
     - :doc:`route_pin_edges`
   * - make, routed and after the ECO
     - 5
     - final
     - +18.7 (SS)
     - 0
     - +8.9 (FF), +24.3 (SS)
     - 3
     - 0
     - 26,174
     - :doc:`route_pin_edges`
   * - whole sign-off run
     - 5
     - sign-off
     - met, every mode and corner
     - 0
     - met, every mode and corner
     - 3 (global routes)
     - 0
     - 26,174
     - :doc:`signoff_first`
   * - bypass from kit cells, scan-out buffers (commit 3018515)
     - 5
     - final
     - +5.9 (SS, func)
     - 0
     - +9.1 (FF)
     -
     - 0
     - 26,208
     - :doc:`signoff_second`
   * - second whole sign-off run
     - 5
     - sign-off
     - func and scan_shift met; scan_capture -187 (reset pin)
     -
     - met, every mode and corner
     -
     - 0
     - 26,208
     - :doc:`signoff_second`
   * - layout mode at every stage
     - 5
     - final
     - -141 (route), -79 before the ECO
     -
     -
     -
     - 408 after the ECO
     -
     - :doc:`capture_reset_paths`
   * - layout mode at the ECO alone
     - 5
     - final
     - +3.6 (func); capture -66.4 (flow timing)
     - 0
     - +9.1 (FF)
     -
     - 0
     -
     - :doc:`capture_reset_paths`
   * - ``rst_core_n`` on the north edge
     - 5
     - final
     - -2.9 (sign-off, func and scan_capture at SS)
     -
     - met (sign-off)
     -
     - 0
     -
     - :doc:`signoff_second`
   * - reference register by side at each corner
     - 5
     - final
     - -3.6 after the ECO repair (flow); 5 router markers, extraction refused
     -
     - -3.25 before the ECO (flow)
     -
     - 5 markers
     -
     - :doc:`import_setup`
   * - hold buffers trimmed on late paths
     - 5
     - ECO
     - -1.95 after the ECO repair (flow)
     -
     -
     -
     -
     -
     - :doc:`import_setup`
   * - SLVT hold buffers on late paths
     - 5
     - final
     - -6.6 (sign-off, 15 import endpoints); -0.9 (flow)
     - -37.9 (sign-off)
     - +7.9 (sign-off, FF)
     -
     - 0
     -
     - :doc:`import_setup`, :doc:`eco_limits`
   * - parasitics ahead of the constraints, estimate at routing
     - 5
     - final
     - -22.3 (flow, ``drain_ready`` to clock-gate enables)
     -
     - +7.9
     -
     - 0
     -
     - :doc:`import_setup`
   * - parasitics ahead of the constraints, ECO on every late path
     - 5
     - ECO
     - not read; 606 router markers, 921 after routing the marked nets anew
     -
     -
     -
     - 921 markers
     -
     - :doc:`import_setup`
   * - SLVT rebuild on input paths, sizing of buffers and inverters
     - 5
     - final
     - -1.07 (flow, ``import_data[30]``)
     -
     - +8.2
     -
     - 0
     -
     - :doc:`import_setup`, :doc:`eco_limits`
   * - sizing of any driver
     - 5
     - ECO
     - -0.89 (flow, after the ECO)
     -
     - +8.2
     -
     - 0
     -
     - :doc:`eco_limits`
   * - input paths within 20 ps rebuilt, last round (closing layout)
     - 5
     - final
     - -0.32 (flow, ``drain_ready`` to ``u_drain.busy``)
     -
     - +8.2
     -
     - 0
     -
     - :doc:`import_setup`
   * - closing whole sign-off run (b622c74)
     - 5
     - sign-off
     - -0.125 (sign-off, ``drain_ready`` to ``u_drain.busy``); port skew 45.3 over 35.45
     - -0.1
     - +7.9 (FF)
     -
     - 0
     - 20,598 (cell area)
     - :doc:`signoff_closing`
   * - LVT swap of the capture register (5dc5a9d)
     - 5
     - sign-off slack and electrical
     - met (63 of 63 slack items)
     - 0
     - met
     -
     - 0
     -
     - :doc:`signoff_closing`
   * - SLVT gates before the tree, tree kept from repairs
     - 5
     - routed repair
     - -16.8 (flow, drain stall to clock gate enables)
     -
     - +4.6
     -
     -
     -
     - :doc:`port_skew`
   * - gates moved off late tree nets
     - 5
     - final
     - -23.9 (flow, same paths)
     - -201.6
     - +5.3
     -
     - 0
     -
     - :doc:`port_skew`
   * - delay buffers, extra repair round
     - 5
     - final
     - -42.0 (flow, bank 2 accumulate loop, 401 ps slew)
     - -627.2
     - +5.4
     -
     -
     -
     - :doc:`port_skew`
   * - last round without sizing down
     - 5
     - final
     - -1.36 (flow, drain stall)
     - -3.2
     - +5.4
     -
     - 0
     -
     - :doc:`port_skew`
   * - second pass and trim further up (28b6ee1)
     - 5
     - final
     - +0.80 (flow)
     - 0
     - +5.4
     -
     - 0
     -
     - :doc:`port_skew`
   * - whole sign-off run (5e99975)
     - 5
     - sign-off
     - +2.0 (sign-off, ``drain_ready`` to a drain clock gate's enable); port skew within -18.7 and +27.7 of the mean
     - 0
     - +4.6 (FF)
     -
     - 0
     - 20,618 (cell area)
     - :doc:`signoff_clock_tree`
   * - whole sign-off run that passes (12ce57e), recorded
     - 5
     - sign-off
     - +2.0 (sign-off, ``drain_ready`` to a drain clock gate's enable); port skew within -18.7 and +27.7 of the mean
     - 0
     - +4.6 (FF)
     -
     - 0
     - 20,618 (cell area)
     - :doc:`signoff_pass`
   * - release run (12ce57e), second fresh clone, ``--release``
     - 5
     - sign-off
     - +2.0 (sign-off); SIGNOFF PASS with the release bars, 29 checks
     - 0
     - +4.6 (FF)
     -
     - 0
     - 20,618 (cell area)
     - :doc:`signoff_release`
   * - ECO 1 stage on the 1.0 final database (485cb00), development
     - 5
     - ECO routed, 0 router markers
     - +0.6 (the stage's own timing, unchanged by the ECO)
     - 0
     - +5.4 (the stage's own timing)
     - 0
     - 0
     - 77 cells added, 9 removed
     - :doc:`eco1`
   * - ECO 1 whole sign-off run (485cb00), fresh clone, recorded
     - 5
     - sign-off
     - +1.9 (sign-off, ``drain_ready`` to a drain clock gate's enable); SIGNOFF PASS ``facc_eco1``, 29 checks
     - 0
     - +5.8 (FF)
     -
     - 0
     - 20,623 (cell area)
     - :doc:`eco1`
   * - ``make signoff`` of both levels (d9b819b), fresh clone, ``--release``: release 1.0
     - 5
     - sign-off
     - +2.0 (sign-off); SIGNOFF PASS ``facc`` with the release bars, 29 checks, record 19 of 19 equal
     - 0
     - +4.6 (FF)
     -
     - 0
     - 20,618 (cell area)
     - :doc:`signoff_both`
   * - ``make signoff`` of both levels (d9b819b), fresh clone, ``--release``: ECO 1
     - 5
     - sign-off
     - +1.9 (sign-off); SIGNOFF PASS ``facc_eco1`` with the release bars, 30 checks, record 19 of 19 equal
     - 0
     - +5.8 (FF)
     -
     - 0
     - 20,623 (cell area); 77 cells added, 9 removed
     - :doc:`signoff_both`
   * - ECO 2 stage on the 1.1 final database, development: placement by the legalizer alone
     - 5
     - ECO route stopped: 65 spare pins out of reach under the held wires, then 305 markers against the flops' and gates' own metal 2
     -
     -
     -
     -
     - 305
     - 1,742 cells added
     - :doc:`eco2`
   * - ECO 2 stage (becbaa2, again at 392a3db), placement clear of held metal 2
     - 5
     - ECO routed, 0 router markers; 11 start nets made way
     - +0.81 (the stage's own timing; keep-out worst change -0.11)
     - 0
     - +5.36 (FF, the stage's own timing)
     - 0
     - 0
     - 1,742 cells added, 195.4 um2
     - :doc:`eco2`
   * - ECO 2 sign-off run on the first final layout (4d3a656), stopped
     - 5
     - sign-off: grid FAIL, 177,656 fill supply pins on no net
     -
     -
     -
     -
     -
     -
     - :doc:`eco2`
   * - ECO 2 whole sign-off run (becbaa2), recorded
     - 5
     - sign-off
     - +2.2 (sign-off, ``drain_ready`` to a drain clock gate's enable); SIGNOFF PASS ``facc_eco2``, 29 checks
     - 0
     - +5.7 (FF)
     -
     - 0
     - 20,818 (cell area); 1,608 cells added as the frozen check counts them, 145 nets rerouted
     - :doc:`eco2`
   * - ECO 2 metal-only trial, first try (scratch, not released)
     - 5
     - sign-off ``--only frozen,timing``: clocks FAIL, clock slew 80.2 ps at TT (limit 60) at the flop tapped from a trunk net
     - +2.8 (sign-off)
     - 0
     - +4.6 (FF)
     -
     -
     - no cell added or moved (``base_layers`` kept)
     - :doc:`eco2`
   * - ECO 2 metal-only trial, second try (scratch, not released), tapped from a net that drives registers
     - 5
     - sign-off ``--only frozen,timing``: 9 of 9 checks passed, clock slew 40.6 ps at TT
     - +4.6 (sign-off)
     - 0
     - +5.6 (FF)
     -
     -
     - no cell added or moved (``base_layers`` kept), 6 nets rerouted
     - :doc:`eco2`
   * - revision 1.3, first layout (commit 2ac54db), routed repair and final
     - 5
     - final
     - +1.69 (SS, func); -92.2 at routing, before the routed repair
     - 0
     - +10.21 (FF)
     - 27 (global routes)
     - 0
     - 26,589
     - :doc:`release_1_3`
   * - revision 1.3, first layout, whole sign-off run (development checkout), recorded
     - 5
     - sign-off: clocks FAIL, port skew 73.3 ps at SS (limit 35.45), 458 port registers over
     - +2.0 (sign-off)
     - 0
     - +10.2 (FF)
     -
     - 0
     - 20,828 (cell area)
     - :doc:`release_1_3`
   * - revision 1.3, macro repeaters beside far tree drivers (commit 85965ec, taken back)
     - 5
     - routed repair stopped: 250 to 850 router violations on M6 at x 150 to 172 um after about 30 minutes
     - -119.3 at routing, before the routed repair
     - -2,052 at routing
     - +5.8 at routing
     -
     - not converged
     -
     - :doc:`release_1_3`
   * - revision 1.3, sibling repeaters for far macro branches in the clock tree stage (not committed)
     - 5
     - routed repair stopped: 1,067 markers after its second round, 63 to 70 after routing every signal wire anew, on M6 over the bank 2 and 3 macro pair
     - -127.4 at routing, before the routed repair
     - -1,908 at routing
     - +5.1 at routing
     -
     - not converged
     -
     - :doc:`release_1_3`
   * - revision 1.3, second layout (commit 404566b): far macro branches moved after the routed repair, then final
     - 5
     - final
     - +5.94 (SS, func); -46.9 after the move, +4.23 after its repair
     - 0
     - +10.21 (FF)
     -
     - 0
     - 26,582
     - :doc:`release_1_3`
   * - revision 1.3, second layout (commit 404566b), whole sign-off run (development checkout), recorded
     - 5
     - sign-off: SIGNOFF PASS, 28 passed; port skew +28.9 ps at SS (limit 35.45)
     - +11.2 (sign-off)
     - 0
     - +10.2 (FF)
     -
     - 0
     - 20,820 (cell area)
     - :doc:`release_1_3`
   * - revision 1.3, second layout (commit 404566b), whole sign-off run with the release bars (fresh clone)
     - 5
     - sign-off: SIGNOFF PASS, 28 passed; record 19 of 19 equal
     - +11.2 (sign-off)
     - 0
     - +10.2 (FF)
     -
     - 0
     - 20,820 (cell area)
     - :doc:`release_1_3`
