Integration notes
=================

``facc`` is delivered as a hardened block for flat placement in one quadrant of
the node ASIC. This note gives what the chip team needs to place it, connect it,
time it and test it. The ports, registers and behaviour are specified in the
interface specification, and the structure and budgets in the design plan.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file under ``build/facc/views/``
   * - layout
     - ``make views``
     - ``facc.gds``
   * - abstract
     - ``make views``
     - ``facc.lef``
   * - timing models, one a corner
     - ``make views``
     - ``facc_SS.lib``, ``facc_TT.lib``, ``facc_FF.lib``
   * - netlist
     - ``make views``
     - ``facc.v``
   * - parasitics, one a corner
     - ``make views``
     - ``facc_SS.spef``, ``facc_FF.spef``
   * - constraints by mode
     - ``make views``
     - ``facc_func.sdc``, ``facc_scan_shift.sdc``, ``facc_scan_capture.sdc``
   * - pin order
     - ``make views``
     - ``pin_order.txt``

The timing models are written from an SDC without driving cells, each in a
session with one corner loaded, so the fast model carries fast clock-to-output
delays. They rest on the macros' typical-only view with a 10% derate, so their
figures are estimates.

Placement and supply
--------------------

The outline, the pin sides and the pin order are fixed at RTL freeze and given in
the design plan, sections Floorplan and Pins. Signals use M1 to M7 only. M8 and M9
carry the block's power straps, and the top level must connect its bumps to the
strap pieces over each bump pad (the feed points of the sign-off configuration).
The bumps lie on a 50 um grid over the block, alternating VDD and VSS, as the bump
map in the design plan gives them.

The static drop inside the block at the sustained workload is held to 2.4% of the
supply per rail, which is 3% at 1.25 times that load. The drop of the package and
of the levels above adds to it, so the chip's budget must leave the block this
share.

Clocks and resets
-----------------

``clk_core`` (709 ps) enters on the west edge and ``clk_fabric`` (2.0 ns) on the
east edge beside the AHB-Lite pins. The two clocks are asynchronous and every
crossing between them is inside the block. The macros' clock pins are clocked
ahead of the registers that launch their inputs. Port budgets count from the mean
clock arrival at the port registers, so the top level should balance its own
registers on these ports to that arrival.

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and are synchronized inside
the block. ``rst_core_n`` enters on the north edge between the ``pair3_`` and ``import_``
pins, because in scan capture it reaches the ready outputs through the synchronizer bypass
within the same cycle. Their minimum lengths are 8 ``clk_core`` and 4 ``clk_fabric`` cycles,
with both clocks running.

Test
----

``test_mode`` must be static: low in functional use and high for scan, where it
bypasses the reset synchronizers so the reset pins act directly. The 32 chains
each lie in one clock domain, chain 31 in the fabric domain. Chain lengths and the
polarity at each output are in the flow's scan report.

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

MBIST is started by ``test_bist_start`` (asynchronous, rising edge) or by
``COMMAND.BIST_START``, only while the block is quiet. After a reset the pair and
import ports stay closed until ``CTRL.PORT_EN`` is written, so a tester can start
BIST from the pin straight after reset.
