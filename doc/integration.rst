Integration notes
=================

``facc`` is delivered as a hardened block for flat placement in one quadrant of
the node ASIC. This note gives what the chip team needs to place it, connect it,
time it and test it. The ports, registers and behaviour are specified in the
interface specification, and the structure and budgets in the design plan.

Views
-----

``make views`` builds every view into ``build/facc/views/``, running the flow
first where its results are missing or out of date, so a clean checkout needs
nothing else. Logs and intermediate files go to ``build/facc/views_work/``. Every
view, the timing models included, comes from the current layout, which the whole
flow builds from the RTL of revision 1.3 with the outline, floorplan, pins,
constraints and scripts of 1.0 and a stage for spare cells between the clock tree
and routing (design plan, section Spare cells). The figures below that were measured on a layout (the models against the layout, the
clock arrivals, power and static IR drop) were taken on the layout of revision 1.3 built
by commit 404566b, final DEF sha256 99044f28, whose whole sign-off run passed (run
record "Revision 1.3: fabric reset faults, a new layout with spare cells").

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/facc/views/``
     - made from
   * - layout
     - ``facc.gds``
     - the final DEF, merged with the cell layouts. The macros have no layout in the kit, so their cells are empty.
   * - abstract
     - ``facc.lef``
     - the final database
   * - netlist
     - ``facc.v``
     - the final database
   * - parasitics
     - ``facc.spef``
     - extraction of the final database. ASAP7 has one set of extraction rules, so the one file serves every corner.
   * - timing models
     - ``facc_SS.lib``, ``facc_TT.lib``, ``facc_FF.lib``
     - one session a corner on the final database and SPEF, with the functional constraints less their driving cells
   * - constraints by mode
     - ``facc_func.sdc``, ``facc_scan_shift.sdc``, ``facc_scan_capture.sdc``
     - one session a mode on the final DEF and SPEF
   * - pin order
     - ``facc_pin_order.txt``
     - the interface specification, section Pin order
   * - scan chains
     - ``facc_scan_chains.txt``
     - the chain stitching at placement
   * - spare inventory
     - ``facc_spares.txt``
     - the final stage (see Spare cells)
   * - power and activity
     - ``power/``
     - the power check on the final netlist, DEF and SPEF (see Power)

Each timing model is written with one corner loaded, because with several
loaded the fast model takes the slow corner's clock-to-output times. The
constraints for the models have no driving cells, since a driver on the clock
pin would be counted into every arc. The models describe the functional mode
(``test_mode`` low). No model is given for the scan modes, whose paths are closed
inside the block against the scan constraints.

The constraints of each mode are written from a session that reads the final
layout with its parasitics at SS and then the block's constraints in that mode.
The port budgets in them therefore refer to the register nearest the mean clock
arrival of this layout at the slow corner (``-reference_pin``), as sign-off
resolves them for setup.

Changes at the ports in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.3 changes what a configuration copy carries after a fabric reset, and
makes ``ahb_hreadyout`` and ``ahb_hresp`` take their reset values from the assertion
of ``rst_fabric_n`` (interface specification, sections Configuration and AHB-Lite
slave). The ports, pins and pin order are those of 1.0. The two AHB outputs
follow ``rst_fabric_n`` through the fabric reset synchronizer, as the ready and valid
outputs follow ``rst_core_n``. Software that restores the block after a fabric reset
alone writes both scales back with the values that the core holds, then
``CTRL.PORT_EN``, so that a later core reset alone gets them back. Writing a scale
with the value that the core already holds changes nothing in the core and is safe
while sums are held.

Spare cells
~~~~~~~~~~~

The layout holds 132 groups of 13 spare cells in free sites of the standard-cell
area, for later fixes in metal alone (design plan, section Spare cells).
``facc_spares.txt`` lists every spare. Each line gives a spare's name, cell, place
(lower left, um), orientation, region, group and kind, and for each clock the
nearest wire or pin of an ungated or root-level net (net, level, gate and distance
in um, or dashes and -1 when there is none) and the nearest of any level.

A metal-only fix proceeds as follows:

1. Pick the spares from the inventory by name (``spare_<region>_g<NNN>_<kind>``), in
   the groups nearest the logic to be changed. A register needs the group's ``dff``,
   clocked from the inventory's ``core_net`` (or ``fabric_net``), directly or through
   the group's ``icg`` with its enable from logic. Every spare flop and clock gate lies
   within 10 um of an ungated or root-level net of ``clk_core``, except the two of
   ``spare_north_g132``, which lie within 10 um of one of ``clk_fabric``. Six more in
   the north band are within reach of both clocks.
2. Clear ``dont_touch`` on the spares used and on their group's tie net, disconnect
   the pins from the tie net (``spare_<region>_g<NNN>_low``) and connect them to the
   fix's nets. Constants come from the group's ``tielo`` and ``tiehi``. Set
   ``dont_touch`` again afterwards.
3. Route only the changed nets with every other wire held as special wiring, so
   that the router can move nothing else, and keep ``base_layers`` in the frozen
   table of the fix's sign-off configuration. ``flow/eco2_route.tcl`` holds the wires
   in this way (with ``ECO_METAL_ONLY`` set it refuses to move a cell), but it stands
   outside the current build. A new clock branch changes the tree's balance, so time
   the fix in every mode at SS and FF before it is released.

Spare inputs are tied low and their outputs are open, so in functional use the
spares draw leakage alone. The spare flops are on no scan chain and behind no
clock, so the scan chains and the tests leave them out. The project's scan and
power checks exempt exactly the spares of the inventory.

Timing models against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup arcs of the models leave out the 21 ps setup uncertainty, and their
clock-to-output arcs come out 3.2% to 4.8% short, which is about the 5% late
derate. The top adds both when it times the block like any other cell with its
own uncertainty and derates. Read that way, the models agree with the block's own
timing of the routed layout within 2.5 ps at SS, TT and FF on the 69 arcs compared,
which cover every interface. The comparison is in the run record Timing models
against the routed design.

The hold arcs of the core-clock inputs are large and positive (62.6 to 333.4 ps at SS
and 70.7 to 206.3 ps at FF over the models' tables, the scan inputs included), because the block's clock
reaches its registers long after the clock pin. The top must balance its
registers on these ports to the arrivals under Clocks.

The models hold no path inside the block. Its own worst hold slack in the flow's
timing after the routed repair is +10.21 ps, over the 8 ps hold uncertainty of its
constraints. A top that times the block flat, with its own clock tree and parasitics
around it, may read those paths a few picoseconds worse than the block's own run
does; it should keep the 8 ps hold uncertainty at the block's registers and report
the block's internal hold at FF in that run.

Placement
---------

The block is a rectangle of 278.10 x 140.40 um with its long side to the north.
The outline, the pin sides and the pin order are fixed at RTL freeze and derived
in the design plan, sections Floorplan and Pins. Signals use M1 to M7, and M8 and
M9 carry the block's supply straps. The abstract blocks M1 to M9 over the whole
outline, so no top-level wire may cross the block.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers, in turn
     - place
     - pitch
   * - north
     - 1,230 pins of the four pair ports, ``rst_core_n``, the import and drain ports and the AHB-Lite slave
     - M5, M7
     - the core width less 2 um at each corner
     - 0.220 um
   * - south
     - 69 test pins
     - M5, M7
     - the five bank channels
     - 2.47 um
   * - west
     - ``clk_core``
     - M6
     - mid-height
     -
   * - east
     - ``clk_fabric`` and ``rst_fabric_n``
     - M6, M4
     - 10 um below the core top, beside the AHB-Lite pins
     - 2.0 um

The order along each edge is that of the interface specification, section Pin
order, which follows the bit order of the channel owners. Each bus runs from bit
0 at the west end to its top bit at the east end. ``facc_pin_order.txt`` lists
every pin once as its edge and name, with the north and south edges from west to
east and the west and east edges from south to north.

Supply
~~~~~~

The supply enters through bumps on a 50 um grid over the block, in a
checkerboard of VDD and VSS with VDD at the south-west corner. Six columns by
three rows fit over the core, nine bumps for each rail.

.. list-table:: Bump centres
   :header-rows: 1

   * - row
     - y (um)
     - nets, west to east (x = 14.185 um + 50 um steps)
   * - 0
     - 20.2
     - VDD, VSS, VDD, VSS, VDD, VSS
   * - 1
     - 70.2
     - VSS, VDD, VSS, VDD, VSS, VDD
   * - 2
     - 120.2
     - VDD, VSS, VDD, VSS, VDD, VSS

A pad of 16 um is assumed for each bump, to be confirmed with the bump library of
the chip. The block's supply pins are the pieces of its M9 straps under each pad,
268 in all, which the abstract gives as the ports of ``VDD`` and ``VSS``. Each bump
must connect to every strap piece of its own net under its pad, because the
static drop below was found with these pieces as the only sources.

Clocks
------

``clk_core`` (709 ps) and ``clk_fabric`` (2.0 ns) are asynchronous, and every
crossing between them is inside the block. The macros' clock pins are clocked
ahead of the registers that launch their inputs.

The port budgets count from the mean clock arrival at the block's registers, and
the top should balance its own registers on these ports to that arrival. The
arrivals below are measured on the routed layout from the edge at the clock
source, with the constraints' driving cell (``BUFx2_ASAP7_75t_R``) on the clock
pin.

.. list-table:: Mean clock arrival at the registers (ps), final layout (DEF sha256 99044f28)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 361.3
     - 272.3
     - 222.5
   * - ``clk_fabric``
     - 109.6
     - 79.1
     - 62.2

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asserted asynchronously.
Each is released through a synchronizer of its own domain. The minimum length of
each reset, with both clocks running, and the edge from which the logic of each
domain runs after the pin rises are given in the interface specification, section
Clocks and resets.

After ``rst_core_n`` is released the block writes every macro row to zero, which
takes about 140 core cycles. What each reset does alone and together, and when the
ports open again, is given in the interface specification, section Reset behaviour.

``rst_core_n`` enters on the north edge between the ``pair3_`` and ``import_``
pins, because in scan capture it reaches the ready outputs through the
synchronizer bypass within the same cycle.

Registers
---------

The AHB-Lite slave is a 32-bit slave on ``clk_fabric`` that takes word transfers
only. Its register map, with the scales, commands, flags and counters, is given
in the interface specification, section AHB-Lite slave.

Test
----

``test_mode`` must be static: low in functional use and high for scan, where it
bypasses the reset synchronizers so the reset pins act directly. The 32 chains
each lie in one clock domain, chain 31 in the fabric domain.
``facc_scan_chains.txt`` gives each chain's clock domain, length and flops from
scan input to scan output. The scan flip-flops have an inverting output, so the
polarity at each output follows from the netlist.

A scan test runs as follows, with ``test_mode`` high throughout.

1. Load: ``test_scan_en`` is high and both clock pins shift at 10 ns.
2. After the last shift edge the tester lowers ``test_scan_en`` and leaves one
   ``clk_core`` period with no clock edge.
3. One capture edge follows, at the core period or slower.
4. The tester raises ``test_scan_en`` after the capture edge and again leaves one
   idle period before the first unload edge.
5. Unload: the chains shift out at 10 ns while the next pattern shifts in.

Every change of ``test_scan_en`` therefore comes at least two core periods before the
edge that first samples it, which is what the constraints assume (a two-cycle path
from ``test_scan_en`` in the functional and capture modes). The project's scan
simulation drives this sequence on the final netlist and fails on any clock edge
within one core period of an enable change. In functional use ``test_scan_en`` and
``test_mode`` must be held low, and the testbench fails any functional run in which
either pin is high.

MBIST
~~~~~

A BIST run is started by a rising edge of ``test_bist_start`` (asynchronous, with
the pulse widths of the interface specification, section Built-in self-test) or by
writing ``COMMAND.BIST_START``. It is taken only while ``STATUS.QUIET`` is high.
Otherwise it is refused and sets ``STATUS.BIST_REFUSED``. After a reset of both
domains the pair and import ports stay closed until ``CTRL.PORT_EN`` is written, so
a tester can start BIST from the pin straight after reset, once the memory clear
has ended. An edge of ``test_bist_start`` during that clear is ignored.

A taken run lowers ``test_bist_done`` and ``test_bist_fail``, tests every macro at
once with March C- over a solid and a checkerboard background, and writes every
row to zero, so the sums are lost. It takes about 1,700 core cycles. Then
``test_bist_done`` rises, and ``test_bist_fail`` is high if any macro has a fault.
``BIST_FAIL_MAP`` names the failing macros.

Power
-----

Power is taken at TT with the routed parasitics and the activity of a window of
2,000 core cycles in each of the testbench's idle, quarter and sustained runs,
simulated on the final netlist. Standard-cell power comes from that activity. The
macros are counted by the specification's model, 3.0 mW each when read and
written every cycle and 0.15 mW with both enables low, in proportion to the share
of cycles with each enable high. ``power/`` holds each window's activity
(``idle.vcd``, ``quarter.vcd``, ``sustained.vcd``, with time zero at the window
start), each power report (``*_power.txt``), the figures (``figures.json``) and the
check's summary.

.. list-table:: Power at TT, from ``make views`` of commit 404566b (final DEF sha256 99044f28)
   :header-rows: 1

   * - run
     - what the ports carry
     - window (ns)
     - standard cells (mW)
     - macros by the model (mW)
     - total (mW)
     - standard cells, share of full load
     - total, share of full load
   * - idle
     - Clocks run and the ports are open, but no pair or import transfer is offered. ``drain_ready`` is high and no drain runs.
     - 226.6 to 1,644.6
     - 10.12
     - 3.00
     - 13.12
     - 8.7%
     - 7.6%
   * - quarter
     - One pair result every other core cycle, on the four pair ports in turn, to random slots. There is no import or drain traffic.
     - 262.0 to 1,680.0
     - 37.26
     - 14.41
     - 51.67
     - 32.2%
     - 30.0%
   * - sustained
     - Every pair port and the import port offer a transfer each cycle, with slots spread uniformly, and drains stream with ``drain_ready`` high. The block retires 0.76 updates per bank per cycle.
     - 403.8 to 1,821.8
     - 115.85
     - 56.60
     - 172.45
     - 100%
     - 100%

The specification's targets are set on standard-cell power, idle at most 15% and
quarter load at most 40% of full load. The macro power and the totals are
estimates, since they follow the specification's model. The macros read and write
in 94% of the cycles of the sustained window and in 20% of those of the quarter
window.

Static IR drop
~~~~~~~~~~~~~~

The sign-off ir check solves the static drop of each rail on the routed grid at
the power of the sustained workload, taken at the 0.70 V typical supply, with the
strap pieces under the bump pads as the only sources. The check was run on the
layout of the Power table in the recorded whole sign-off run of revision 1.3 (commit
404566b), where it took 176.3 mW in all.
The drop is linear in the load, so the figures at 1.25 times that load are scaled
from it.

.. list-table:: Static IR drop, sign-off ir check of the recorded run of revision 1.3 (commit 404566b)
   :header-rows: 1

   * - rail
     - sustained
     - 1.25 times sustained
     - limit at 1.25 times sustained
     - share of that limit
   * - VDD
     - 11.4 mV (1.63%)
     - 14.3 mV (2.04%)
     - 3%
     - 68%
   * - VSS
     - 9.64 mV (1.38%)
     - 12.1 mV (1.72%)
     - 3%
     - 57%

The worst point of VDD is at (176.5, 34.3) um, at the clock buffer of a macro of
bank 3, and that of VSS at (66.8, 67.5) um. The specification's limit of 3% per rail at
1.25 times the sustained power holds for the whole supply path, and the drops of the
levels add. The block takes 68% of it on VDD and 57% on VSS, so the bumps, the package
and the levels above must keep their own drop at that load within 0.96% (6.7 mV) on VDD
and 1.28% (9.0 mV) on VSS.

Estimates
---------

The macros have only a typical view in the kit, so every figure that rests on
them is an estimate:

* the timing models, which rest on the macros' typical-only view with a derate of
  10% on the macros' cells instead of 5%, although none of the arcs compared with
  the routed design passes through a macro,
* the macro power and so the total power in the Power table, which follow the
  specification's model and not a simulation of the macro,
* the static IR drop, whose load includes that macro power.

The bump pad of 16 um is an assumption, and the drop rests on it, because it sets
the strap pieces that feed each rail.
