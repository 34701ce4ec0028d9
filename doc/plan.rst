Design plan
===========

``facc`` is the force accumulator of one quadrant of the node ASIC. It takes up
to four pair results and one fixed-point import word a cycle, converts the pair
values to 64-bit fixed point, and adds them into per-atom sums held in 28 SRAM
macros. It is implemented flat on ASAP7 as one level at a core clock of 709 ps at
SS, 0.63 V, 100 C. The ports and registers are specified in the interface
specification. This document gives the structure, the pipeline, the floorplan,
the clocking and the budgets from which the implementation was made.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - copies
     - job
   * - pair port
     - ``facc_pair_port``
     - 4
     - two-entry skid buffer, bank decode, credit counters for each bank, push register
   * - import
     - ``facc_import``
     - 1
     - two-entry skid buffer, bank decode, credit counters for each bank, push register
   * - bank
     - ``facc_bank``
     - ``NUM_BANKS``
     - queues, converters, read-modify-write lanes and macros of 128 slots
   * - bank queues
     - ``facc_bank_queue``
     - 1 per bank
     - a three-entry queue for each pair port, a two-entry import queue, and the pick
   * - converter
     - ``facc_convert``
     - 4 per bank
     - binary32 to 64-bit two's complement in four stages, with a bypass for import values
   * - read-modify-write
     - ``facc_rmw``
     - 1 per bank
     - read issue, forwarding, four 64-bit adders, write
   * - SRAM wrapper
     - ``facc_sram``
     - 4 per bank
     - ``fakeregfile_128x64`` behind the BIST multiplexer and comparator
   * - drain
     - ``facc_drain``
     - 1
     - read-and-clear issue across the banks, collection, output buffer
   * - fence
     - ``facc_fence``
     - 1
     - updates in flight for each source and bank, the drain fence and the quiet state
   * - MBIST
     - ``facc_mbist``
     - 1
     - March C- on every macro at once, and the clear after reset
   * - AHB slave
     - ``facc_ahb``
     - 1
     - AHB-Lite slave, fabric registers, configuration copy
   * - crossing
     - ``facc_csr_sync``
     - 1
     - request and acknowledge handshake with held data, status synchronizers
   * - core registers
     - ``facc_core_regs``
     - 1
     - commands, status, flags, counters, the port-open state
   * - wrappers
     - ``facc_clock_gate``, ``facc_sync``, ``facc_reset_sync``
     -
     - ICGx1 clock gate, two-flop synchronizer, reset synchronizer

The top module ``facc`` holds the reset synchronizers and connects the units. It
has no logic of its own beyond the reset forcing of the handshake and AHB outputs and
the tie-off of ``test_scan_out`` until the chains are stitched.

Pipeline
--------

Stages of one update without contention, counted from the edge E0 at which the
pair is accepted:

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - unit, place
   * - E0
     - pair in the skid buffer
     - pair port, north band
   * - E1
     - push register, both halves, credits taken
     - pair port, north band
   * - E2
     - entry in the bank's queue for that port
     - bank queue, upper column
   * - E3
     - pick register, queue credit registered for return
     - bank queue, upper column
   * - E4
     - converter stage 1: class, shift count
     - converter, upper column
   * - E5
     - converter stage 2: aligned magnitude with guard and sticky bits. The read address is loaded for the macros.
     - converter, upper column
   * - E6
     - converter stage 3: rounded and signed value. The macros take the read address.
     - converter, upper column
   * - E7
     - converter stage 4: operand, zero on a range fault. Read data, or a forwarded sum, registered in ``stored``, and the forwarding select registered.
     - read-modify-write, bank channel
   * - E8
     - sum registered
     - read-modify-write, bank channel
   * - E9
     - the macros take the write
     - macros

An update is written nine cycles after its pair was accepted, so three cycles of
the twelve remain for wire stages. After the pick nothing stalls: each bank
takes exactly one operation a cycle (an update, an import word, a drain read or
nothing) and the pipeline carries it to the write.

Credits
~~~~~~~

A port holds a credit counter for each bank, starting at 3, the depth of its
queue there. It sends both halves of its oldest pair at once, when it holds a
credit for each half's bank, or two credits when both go to one bank. A half
with a dropped slot needs no credit. The queue returns the credit in a register
loaded when the entry leaves at the pick, and the port counts it in the same
cycle, so a credit taken for a push at E1 can be used again for a push at E4.
Every push and every credit return is a transfer between registers, so no grant
crosses the block within a cycle. The import port works the same way with two
credits for each bank.

Pick
~~~~

Each bank queue presents up to six requests: a drain read, the four port
queues and the import queue. A drain read always wins. Otherwise the pick takes
the head of the next non-empty queue after the last one served, in the order
port 0 to 3 and then import. The drain read request is registered at the bank
before the pick sees it.

Forwarding
~~~~~~~~~~

The read at E6 misses the writes of the three operations ahead of it: the one in
the operand stage at E7, the one in the sum register at E8, and the one whose
write the macros take on the same edge E6, since the macro returns the old word.
While the macros deliver the read, the row of the new operation is compared with
those three. The two older ones already sit in registers (the sum register and
its one-cycle copy), so the youngest match among them replaces the read data in
the register ``stored`` at E7. A match with the operation one ahead cannot be
resolved there, because its sum is still being added, so it sets the registered
select ``select_sum`` and clears ``stored``. At E8 the base is the sum register
ANDed with ``select_sum``, ORed with ``stored``. The loop from the sum register
through that AND-OR and one 64-bit adder back to the sum register is the one loop
that must close in one cycle.

A drain read keeps its base in the sum register as the drained atom and writes
zero, and a match with a drain ahead selects zero. An import word adds its values
unconverted, through the converter's bypass.

Drain
~~~~~

A drain waits for the fence, then issues one read a cycle, row ``r`` of banks 0
to ``NUM_BANKS - 1`` and then row ``r + 1``. A read is issued only when the
output buffer has a free entry, counting the reads in flight, so the buffer never
overflows. The buffer has 12 entries, the issue-to-buffer latency of 10 cycles
plus two, so a continuous drain runs at one atom a cycle. ``drain_ready`` drives
the enable of the output register directly, and the register loads only when it
is empty or its atom is being taken.

Fence
~~~~~

Updates from one source to one bank are added in the order they were accepted,
because each source has one queue at each bank and the pipeline after the pick is
in order. For each source and bank the fence counts the updates accepted and not
yet written. When a drain command arrives, each count is copied into a second
counter that falls with each write from that source to that bank. The drain
starts when every copy is zero. ``QUIET`` is the state with every count zero, the
ports closed and no drain running.

Clocking
--------

Clock gates have two levels. Root gates, each a ``facc_clock_gate`` with its
enable from a register, stop the pipeline of each bank from the pick to the
write, the drain and the core registers when they have nothing to do. The bank
root enable is loaded from the push and drain requests for that bank and from
the valid bits of its queues and pipeline, so it opens one cycle before the pick
needs a clock. A register that can capture a handshake in the next cycle is never
behind a root gate: the skid buffers, the import register and the bank queues are
gated only at the leaf. Leaf gates are inferred by synthesis from the enables of
each pipeline stage (its valid bit) and of each queue entry (its write). Every
gate is opened by the synchronized reset, so every register sees the reset, and
``test_scan_en`` drives each gate's test enable.

Sign-off holds every register on a port path to within 5% of the period (35.45 ps)
of the mean clock arrival at those registers, at every corner, so the port budgets
cannot be met by clocking the port registers late. The flow builds the tree from
SLVT clock gates, moves gates whose registers all land more than 12 ps from the mean
to another tree net, and then keeps the tree's cells from every later repair. The
routed repair may delay a capture branch that still misses setup by a buffer in
front of its gate or leaf buffer, but only within 28 ps of the mean (32 ps in a
second pass), and steps the Vt of the leaf cells of branches more than 22 ps from
the mean (run record "Port skew: the clock tree at the port registers").

Each macro has a clock buffer of its own beside its pins, which the clock tree stage
hangs on the tree net that runs about 60 ps ahead of the macro's channel registers. A
buffer whose source driver lies more than 60 um away would load that trunk with the
whole long wire, so after the routed repair it takes a repeater of its own beside the
driver, on the driver's input net; the input paths' hold buffers are then rebuilt and
setup and hold repaired once (``flow/branches.tcl``; run record "Revision 1.3: fabric
reset faults, a new layout with spare cells", section Second layout).

All registers but those of the reset synchronizers have a synchronous reset or
none, because the scan flip-flops have no asynchronous reset. The handshake
outputs ``pairN_ready``, ``import_ready`` and ``drain_valid`` are ANDed with the
synchronized core reset, so they fall as soon as a reset is asserted. In the same way
``ahb_hreadyout`` is ORed with the inverted synchronized fabric reset and ``ahb_hresp``
ANDed with it, so the AHB outputs are 1 and 0 from the assertion of ``rst_fabric_n``.
The synchronizer's output rises at a ``clk_fabric`` edge, when the registers behind
these outputs already hold the same values, so the outputs do not change at the release.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - access request, with held address, write flag and data
     - fabric, core
     - request synchronizer, held data captured under the synchronized request
   * - access acknowledge, with held read data
     - core, fabric
     - acknowledge synchronizer, held data captured under the synchronized acknowledge
   * - configuration word (19 bits), held
     - fabric, core
     - a request and acknowledge pair of its own, so a copy never delays an AHB access
   * - ``CORE_BUSY``
     - core, fabric
     - two-flop synchronizer of a level
   * - fabric in reset
     - fabric, core
     - two-flop synchronizer of a level
   * - ``test_bist_start``
     - pin, core
     - two-flop synchronizer, edge detected after it
   * - ``rst_core_n``, ``rst_fabric_n``
     - pins
     - reset synchronizers, asynchronous assertion

The handshake is four-phase. The held data registers have no reset, so a reset
of one side never changes a word that the other side is capturing, and the
fabric side loads them only while its synchronized acknowledge is low. The core
side takes a request only after it has seen the request low since its own reset.
When the fabric side sees ``CORE_BUSY`` rise while a request waits, it lowers the
request and ends the AHB transfer with ERROR.

The configuration word holds, from bit 18 down, ``PORT_EN``, a load bit and
``FORCE_SCALE``, and a load bit and ``ENERGY_SCALE``. The fabric side sets a scale's load
bit once software has written that scale since the last fabric reset. The core loads
``PORT_EN`` from every word it takes, and a scale only when its load bit is set, so a
fabric reset alone followed by a write of ``CTRL.PORT_EN`` leaves the core's scales as
they were. The core takes no word while it sees the fabric in reset.

Unit interfaces
---------------

Every unit runs on ``clk_core`` with the active-low synchronous reset ``rst_n``
unless stated. ``NB`` is ``NUM_BANKS``. A binary32 payload packs ``fx``, ``fy``,
``fz`` and ``energy`` from bit 0 upward in 32-bit lanes; a sum payload does the
same in 64-bit lanes. A row is 7 bits. A source number is 0 to 3 for the pair
ports and 4 for the import. Every output listed comes from a register unless
marked comb.

``facc_pair_port #(PORT, NUM_BANKS)``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ports_open``
     - in
     - 1
     - the port may raise ready
   * - ``pair_valid``, ``pair_data``, ``pair_ready``
     - in, in, out
     - 1, 148, 1
     - the port
   * - ``push_a_hit``, ``push_b_hit``
     - out
     - NB each
     - one-hot bank of half A and half B in the push register, zero when idle or dropped
   * - ``push_a_row``, ``push_b_row``
     - out
     - 7 each
     - rows of the halves
   * - ``push_a_data``, ``push_b_data``
     - out
     - 128 each
     - binary32 payloads, half B with the three force signs inverted
   * - ``credit_return``
     - in
     - NB
     - one credit back from each bank
   * - ``accept``
     - out
     - 1
     - a pair was accepted in the previous cycle
   * - ``accept_a_hit``, ``accept_b_hit``
     - out
     - NB each
     - one-hot bank of each accepted half, with ``accept``, zero for a dropped half
   * - ``drop_count``
     - out
     - 2
     - halves of that pair dropped, with ``accept``

``facc_import #(NUM_BANKS)``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ports_open``
     - in
     - 1
     - the port may raise ready
   * - ``import_valid``, ``import_data``, ``import_ready``
     - in, in, out
     - 1, 266, 1
     - the port
   * - ``push_hit``, ``push_row``, ``push_data``
     - out
     - NB, 7, 256
     - one-hot bank, row and sum payload in the push register
   * - ``credit_return``
     - in
     - NB
     - one credit back from each bank
   * - ``accept``, ``accept_hit``, ``drop``
     - out
     - 1, NB, 1
     - a word was accepted in the previous cycle, its bank, or it was dropped

``facc_bank #(BANK)``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``test_scan_en``
     - in
     - 1
     - test enable of the bank's clock gates
   * - ``push_a_hit``, ``push_b_hit``
     - in
     - 4 each
     - bit p: port p pushes half A or B to this bank
   * - ``push_a_row``, ``push_b_row``
     - in
     - 4 x 7 each
     - rows, port p in bits ``[7p+6:7p]``
   * - ``push_a_data``, ``push_b_data``
     - in
     - 4 x 128 each
     - payloads, port p in bits ``[128p+127:128p]``
   * - ``credit_return``
     - out
     - 4
     - bit p: a credit back to port p
   * - ``imp_hit``, ``imp_row``, ``imp_data``
     - in
     - 1, 7, 256
     - import push to this bank
   * - ``imp_credit_return``
     - out
     - 1
     - a credit back to the import
   * - ``drain_req``, ``drain_row``
     - in
     - 1, 7
     - read and clear this row
   * - ``drain_rsp_valid``, ``drain_rsp_row``, ``drain_rsp_data``
     - out
     - 1, 7, 256
     - the drained atom, a fixed number of cycles (``DRAIN_LATENCY`` of ``facc_bank``) after ``drain_req``
   * - ``force_scale``, ``energy_scale``
     - in
     - 8, 8
     - ``Sf`` and ``Se``, static while the ports are open
   * - ``wr_valid``, ``wr_source``
     - out
     - 1, 3
     - an update or import word from that source was written
   * - ``range_fault``
     - out
     - 4
     - bit c: a range fault in component c, one cycle pulse
   * - ``busy``
     - out
     - 1
     - a queue or pipeline stage of the bank holds something
   * - ``bist_*``
     - in
     - see MBIST
     - the MBIST bus
   * - ``bist_fail``
     - out
     - 4
     - sticky compare failure of each macro, cleared by ``bist_clear``

``facc_bank_queue #(BANK)`` takes the push, import and drain inputs of
``facc_bank`` and returns the credits. Its pick register is the output:
``pick_valid``, ``pick_kind`` (0 update, 1 import, 2 drain), ``pick_row``,
``pick_source`` (3 bits) and ``pick_data`` (256 bits: a binary32 payload in the
low 32 bits of each 64-bit lane for an update, a sum payload for an import).
It also gives ``busy`` for its own entries.

``facc_convert`` is one lane: ``in_valid``, ``in_pass`` (import bypass),
``in_data`` (64 bits, binary32 in the low 32 for a conversion), ``scale`` (9 bits,
signed), and four cycles later ``out_value`` (64) and ``out_fault`` (1). The
energy lane gets ``Se - 1``. The valid bit, row, source and kind travel beside
the lanes in ``facc_bank``.

``facc_rmw`` takes the converter outputs with their row, kind and source at E7
minus its own registers, drives the macros' read port at E5 and write port at
E8, and gives ``drain_rsp_*``, ``wr_valid`` and ``wr_source``.

``facc_sram`` has the macro's functional pins (``ren``, ``raddr``, ``rdata``,
``wen``, ``waddr``, ``wdata``) and the MBIST bus, and ties ``wmask_in`` high.

MBIST bus, from ``facc_mbist`` to every ``facc_sram``, registered at the source:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bist_active``
     - 1
     - the MBIST owns the macro pins
   * - ``bist_ren``, ``bist_raddr``
     - 1, 7
     - read
   * - ``bist_wen``, ``bist_waddr``, ``bist_wdata``
     - 1, 7, 64
     - write
   * - ``bist_cmp``, ``bist_expect``
     - 1, 64
     - compare the read data of the read issued one cycle earlier with this word
   * - ``bist_clear``
     - 1
     - clear the sticky failure bits

``facc_drain #(NUM_BANKS)``: ``start`` (a taken ``DRAIN_START``), ``fence_done``,
``drain_req`` (NB), ``drain_row``, the banks' ``drain_rsp_*`` (NB of each),
``drain_valid``, ``drain_data``, ``drain_ready``, ``busy`` and ``taken`` (an atom
left on the port).

``facc_fence #(NUM_BANKS)``: the ports' ``accept`` and ``accept_*_hit``, the
import's, the banks' ``wr_valid`` and ``wr_source``, ``snapshot`` (with
``start``), ``fence_done`` and ``empty`` (nothing in flight).

``facc_mbist #(NUM_BANKS)``: ``start``, ``clear_start``, the MBIST bus,
``bist_fail`` of every macro (4 NB), ``busy``, ``clearing``, ``done``, ``fail``
and ``fail_map`` (4 NB). ``clear_start`` runs the zero write of every row alone.
After ``rst_n`` is released the clear runs by itself.

``facc_core_regs #(NUM_BANKS)``: the core side of the access handshake
(``acc_valid``, ``acc_write``, ``acc_addr[11:2]``, ``acc_wdata``, ``acc_rdata``,
``acc_done``), the configuration word (``config_take``, ``config_word``, 19 bits),
``fabric_in_reset``, the counter and flag inputs of every unit, ``bist_pin_start``,
and the outputs ``ports_open``, ``force_scale``, ``energy_scale``, ``drain_start``,
``bist_start`` and ``core_busy``.

``facc_csr_sync``: both sides of the handshake, with ``clk_fabric``,
``rst_fabric_n``, ``clk_core`` and ``rst_core_n`` (synchronized resets), and the
``CORE_BUSY`` and fabric-reset synchronizers.

``facc_ahb #(NUM_BANKS)``: the AHB-Lite port, the fabric registers with a written bit
for each scale, and the fabric side of the handshake, on ``clk_fabric``. Its
``hreadyout`` and ``hresp`` reach the pins through the reset forcing in ``facc``.

Size
----

The first synthesis was made at seven banks, as planned, and then at each
accepted bank count with the same script (SS libraries, leaf clock gates for
enables of 16 bits or more, registers kept by name). The area leaves out the
macros, which the synthesis report counts at 275 um2 each:

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - macros
     - cells
     - registers
     - standard-cell area (um2)
   * - 7
     - 28
     - 119,009
     - 40,355
     - 20,728
   * - 6
     - 24
     - 104,142
     - 35,648
     - 18,200
   * - 5
     - 20
     - 89,615
     - 30,941
     - 15,640
   * - 4
     - 16
     - 74,408
     - 26,234
     - 13,096

A bank costs about 14,800 cells and 4,700 registers, and the rest of the block
about 15,000 cells. The bank is larger than the first estimate of about 11,600
cells, mainly because the import has its own credited queue at every bank and
the converter carries the import values through its bypass. Seven banks exceed
the sign-off capacity of about 110,000 synthesized cells, before scan and the
clock tree are added. ``NUM_BANKS`` is therefore set to 5, which comes nearest
the planned size of about 83,000 cells and leaves room for scan, clock and repair
cells under the capacity. The block then holds 640 slots in 20 macros.

Throughput
----------

A cycle model of the ports, credits, queues and pick (``scripts/queue_model.py``)
drives all four ports and the import every cycle with uniform slots, with the
drain taking one slot in ``NUM_BANKS`` at each bank. It counts retired updates
and import words per bank per cycle:

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - queue depth
     - credit loop 3
     - credit loop 4
     - credit loop 6
   * - 5
     - 2
     - 0.688
     - 0.670
     - 0.607
   * - 5
     - 3
     - 0.723
     - 0.717
     - 0.699
   * - 7
     - 2
     - 0.687
     - 0.656
     - 0.560
   * - 7
     - 3
     - 0.744
     - 0.733
     - 0.697

At five banks the drain takes a fifth of every bank's slots, so at most 0.80 is
left for updates. Three-entry queues hold the figure above the required 0.65 even
if wire stages lengthen the credit loop to six cycles, and two entries do not.
The sustained run of the testbench measures the figure on the RTL.

Floorplan
---------

The block is a rectangle of five bank columns side by side, with its long side to the north.
The number of columns is the number of banks found among the macros, so the same floorplan
serves any accepted bank count. The outline is sized for 63% utilization of standard cells,
taps and macros at an aspect ratio of 2:1.

The standard-cell area is measured in the floorplan on the linked netlist, macros excluded.
Every flop that the scan step swaps afterwards is counted at the area of its scan twin
(SDFHx1 at 0.3645 um2 for DFFHQNx1 at 0.2916 um2). Note that the area in the synthesis
report includes the 20 macros at their Liberty area of 275.2 um2 each, which the LEF
outline does not match, so that figure is not used.

.. list-table:: Outline at five banks (89,615 cells, 30,941 registers)
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard-cell area
     - LEF area of the netlist's cells, macros excluded
     - 15,640 um2
   * - scan swap
     - 30,917 DFFHQNx1 and 20 DFFHQNx2 replaced by SDFHx1 and SDFHx2
     - 2,255 um2
   * - macro area
     - 20 macros of 8.36 x 33.6 um
     - 5,618 um2
   * - tap share of the rows
     - a 0.108 um tap for every 25 um of row
     - 0.43%
   * - core area
     - (cells + scan swap + macros x (1 - tap share)) / (0.63 - tap share)
     - 37,542 um2
   * - bank column
     - width of a 2:1 core over five columns, on the 0.054 um site grid
     - 54.81 um
   * - core
     - five columns wide, height on the 2.16 um grid
     - 274.05 x 136.08 um
   * - die
     - core with a margin of 2.16 um on each side for the pins
     - 278.37 x 140.40 um
   * - bank channel
     - column less two macro widths
     - 38.09 um
   * - upper column
     - core height less the macro band (67.2 um) and the north band (20 um)
     - 48.88 um
   * - utilization
     - cells after the swap, 4,913 taps (143 um2) and macros over the core
     - 63.4%

The outline follows the netlist until RTL freeze. At freeze, ``column_width`` and
``core_height`` in the floorplan script are set to the figures of the frozen netlist, and
later netlists keep that outline.

Heights are kept on 2.16 um, the common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um), so that every macro pin lies on an M4 track.

Each bank column holds its four macros in its lower 67.2 um, two rows of two on either side of
the bank channel, with the lower row on the south edge of the core. The macros west of a
channel are mirrored (MY) and those east of it are not (R0), so all 210 signal pins of every
macro face its channel. The macros of neighbouring columns abut back to back, and the outer
macros of banks 0 and 4 lie on the west and east edges of the core. Lanes 0 and 1 (Fx, Fy)
are placed west of the channel and lanes 2 and 3 (Fz, energy) east of it, each with the lower
lane number in the lower row.

Rows stop 1.08 um (20 sites) short of every macro side and one row short of the macro tops.
The margin keeps the M4 pins free for access and leaves the hold buffers of the macro inputs
in the first rows of the channel. A channel row is then 35.91 um long, and the channels hold
no other rows, so no row beside a macro is shorter than the 14 um below which the tap step
was seen to leave a row without taps. No placement blockage is used, because the row cuts
already keep cells out of the macro edges.

Tap cells (TAPCELL_ASAP7_75t_R) are placed every 50 um in each row, offset by 25 um in
alternate rows, with one at each row end. Since neighbouring rows share a well, each well
has a tap at least every 25 um. The farthest point of any row from a tap along either of its
wells is 12.47 um, against the kit's 30 um. Counting only the taps of a cell's own row, it is
25 um in the full rows and 18 um in the channel rows.

Pins
----

Pins are placed in the order of the interface specification, section Pin order.
``scripts/pin_order.py`` writes the pin order file from that section, and the floorplan places
each pin on the nearest free track of its layer.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers, in turn
     - span
     - pitch
   * - north
     - 1,230
     - M5, M7
     - the core width less 2 um at each corner
     - 0.220 um, so 0.44 um between pins of one layer
   * - south
     - 69
     - M5, M7
     - the five bank channels
     - 2.47 um
   * - west
     - 1 (``clk_core``)
     - M6, M4
     - mid-height
     - 2.0 um
   * - east
     - 2 (``clk_fabric``, ``rst_fabric_n``)
     - M6, M4
     - 10 um below the core top, beside the AHB slave
     - 2.0 um

``rst_core_n`` stands on the north edge between the ``pair3_`` and ``import_`` pins, above the
core reset synchronizer. In scan capture the pin drives the ready and valid outputs through
the synchronizer's bypass within one core period less their output delay (319 ps for
``import_ready``), which a pin at mid-height on the west edge missed by 66 ps after the
routed repair.

The floorplan stops if pins of one layer would stand closer than two of its tracks (0.096 um on
M5, 0.128 um on M7). On the north edge the closest pins of one layer are 0.432 um apart on M5
and 0.384 um on M7.

Power grid
----------

The grid is sized from a drop budget for each layer group. The specification's limit is a
static drop of 3% per rail at 1.25 times the sustained workload's power. The drop is linear in
the load current, so that is 2.4% at the sustained power itself. At 0.63 V and 1.25 times the
sustained power the budget is 18.9 mV per rail.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one rail (um)
     - share of the layer, one rail
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     -
   * - M5
     - straps, local grid
     - 0.12
     - 2.16 (2.0 over macros)
     - 5.6%
   * - M6
     - straps, local grid
     - 0.288
     - 4.32
     - 6.7%
   * - M7
     - straps, via stacks
     - 0.544
     - 8.64
     - 6.3%
   * - M8, M9
     - power only, VDD and VSS side by side
     - 0.48
     - 1.04
     - 46%

M8 and M9 are covered to 92% by the two rails. Their straps stay below 0.5 um wide, because a
wider strap needs 0.5 um of spacing and would leave only two thirds of the layer covered. The
straps of M5 to M7 take about 18%, 16% and 14% of the signal tracks of their layers. The macros'
M4 supply stripes are crossed by M5 straps every 2.0 um, kept 0.5 um clear of both macro edges.
Vias between M6 and M7 and between M7 and M8 use a cut pitch of 0.078 um, and between M8 and M9
0.114 um, which keeps the cuts 0.046 um and 0.074 um apart as the kit's spacing rules require.

The grid is the same as at seven banks. The estimate below uses less than half of the budget,
but the local grid, the only group whose straps take signal tracks, already uses 85% of its
share on VSS. Thinning M8 and M9 would free no signal tracks, because no signal uses them.

Bumps
~~~~~

Bumps sit on a 50 um grid centred on the core, in a checkerboard of VDD and VSS with VDD at the
south-west corner. The grid holds as many bumps as fit with their pads inside the core, which
on this outline is six columns by three rows, nine bumps per rail. The outer columns lie 12 um
inside the west and east edges of the core, over the corner macros, and the outer rows 18 um
inside the north and south edges. A rail's nearest bumps are 70.7 um apart on the diagonal.

A pad of 16 um is assumed for each bump, to be confirmed with the bump library of the chip.
Each rail is fed on every M9 strap of its own net that crosses the pad, clipped to the pad.
These 268 pieces are the block's supply pins. ``scripts/bump_map.tcl`` writes the bump map
and the feed points in the form of the ``[power]`` table of the sign-off configuration
(``sources.VDD`` and ``sources.VSS``), one point every 2 um along each piece. That gives 1,064
points for VDD and 1,080 for VSS.

.. list-table:: Bump map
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

Drop budget and estimate
~~~~~~~~~~~~~~~~~~~~~~~~

The estimate runs on the floorplan's grid, before any cell is placed. The power of each region
is drawn by load cells spread evenly over its rows, and each macro draws its own figure.
Currents are taken at 0.63 V, and the resistances are the kit's (ASAP7's RC values, with M8 and
M9 taken as M7). Cells draw 0.70 uW each at TT, which is the first estimate of 65 mW over
92,900 budgeted cells. The cell budget of five banks follows the synthesis at each bank count,
which gives about 14,860 cells for each bank and 15,300 for the rest of the block. The bank's
cells are shared between the upper column and the channel in the proportion of the first
budget.

.. list-table:: Budgeted power at the sustained workload
   :header-rows: 1

   * - region
     - cells
     - power (mW)
   * - north band (ports, import, drain, AHB, MBIST)
     - 15,300
     - 10.7
   * - upper columns (queues, converters)
     - 45,500 (9,100 a bank)
     - 31.9
   * - bank channels (read-modify-write, SRAM wrappers)
     - 28,800 (5,760 a bank)
     - 20.2
   * - macros
     - 20 at 3.0 mW
     - 60.0
   * - total
     - 89,600
     - 122.7

The drop of each layer group is found by making the groups ideal one after another from the
bumps down, so that each step removes the drop of one group alone. The bump spreading on M8
and M9 is set by the bump pitch and by a coverage that cannot grow further, so it has the
largest budget, and the lower layers are sized to fit the rest.

.. list-table:: Drop budget per rail at 1.25 times the sustained power (mV)
   :header-rows: 1

   * - layer group
     - budget
     - estimate, VDD
     - estimate, VSS
   * - bump spreading, M8 and M9
     - 12.0
     - 5.6
     - 5.6
   * - via stacks, V1 to V8
     - 1.5
     - 0.8
     - 0.9
   * - local grid, M5 to M7
     - 3.0
     - 1.6
     - 2.6
   * - rails, M1 and M2 (M4 pins at the macros)
     - 1.0
     - 0.3
     - 0.2
   * - reserve
     - 1.4
     -
     -
   * - total
     - 18.9 (3.0%)
     - 8.3 (1.32%)
     - 9.2 (1.46%)

The worst load is a corner macro of the macro band. For VDD it is the south-east macro of
bank 4 (lane 2), and for VSS the south-west macro of bank 0 (lane 0), each about 52 um from
the nearest bump of its rail.

.. list-table:: Worst static drop at five banks (mV, and % of 0.63 V)
   :header-rows: 1

   * - rail
     - load
     - north band
     - upper columns
     - channels
     - macros
     - worst
     - limit
   * - VDD
     - sustained (122.7 mW)
     - 3.6
     - 4.0
     - 5.6
     - 6.7
     - 1.06%
     - 2.4%
   * - VDD
     - 1.25 x sustained (153.4 mW)
     - 4.5
     - 5.0
     - 7.0
     - 8.3
     - 1.32%
     - 3.0%
   * - VSS
     - sustained (122.7 mW)
     - 3.9
     - 4.3
     - 5.8
     - 7.4
     - 1.17%
     - 2.4%
   * - VSS
     - 1.25 x sustained (153.4 mW)
     - 4.8
     - 5.3
     - 7.3
     - 9.2
     - 1.46%
     - 3.0%

The estimate leaves out the spread of the cells' own power within a region, clock-tree buffers
outside their region, the drop inside the macros, and any drop in the package or the bumps.
The sign-off check measures the drop on the placed and routed design at the sustained
workload's activity.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Over the macros only M6 runs
horizontally, so global routing keeps back 10% of M6 for pin access and 25% of
every other layer. No pin sits on M6.

The macros' pins lie on M4 at one edge, 0.048 um outside the ends of the macros'
own M4 supply stripes. Where an M5 track crosses a pin, or an M3 track lies just
inside its edge, the router lands a via there whose M4 end reaches the stripes.
The floorplan therefore moves each macro towards its channel by the least
distance (at most 0.064 um) that leaves no M5 track from 0.003 um outside to
0.025 um inside the pin edge and no M3 track from 0 to 0.026 um inside it. The
two macros at each column boundary move together, because a gap between them
would break the spacing rules of M1 to M3.

RTL freeze
----------

The RTL and the outline were frozen together. The frozen figures are:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``NUM_BANKS``
     - 5 (640 slots, 20 macros)
   * - die
     - 278.10 x 140.40 um (39,045 um2)
   * - core
     - 273.78 x 136.08 um (37,256 um2), five bank columns of 54.756 um
   * - synthesized cells
     - 89,145 at freeze (commit 92e6078). The current RTL gives 89,696 cells and 30,945
       registers before scan, clock tree and repair, and its final layout holds 114,043 cells,
       spares included (fill and taps left out)

Later changes to the RTL need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - change after freeze
     - reason
   * - the test-mode bypass of ``facc_reset_sync`` is drawn from two kit cells (an inverter and
       an AND-OR), kept through synthesis
     - the first whole sign-off run failed the crossing check in functional mode with 1,240
       paths from the reset pins. Synthesis had folded the multiplexer into an OR-AND gate with a
       consensus term, through which the raw reset reached every register behind the
       synchronizer even with ``test_mode`` held at 0
   * - ``STATUS.RANGE_ANY`` and ``STATUS.DROP_ANY``, and version 2 in ``ID``
     - revision 1.1 of the interface specification, so that one read of ``STATUS`` shows
       every range and drop fault
   * - a configuration copy carries a load bit for each scale, and the core loads only the
       scales whose bit is set (``facc_ahb``, ``facc_csr_sync``, ``facc_core_regs``)
     - a fabric reset alone followed by a write of ``CTRL.PORT_EN`` alone put the fabric's
       reset-value scales (0) into the core, which then converted pairs at 2^0 into sums held
       at the earlier scales (design review, row T1)
   * - ``ahb_hreadyout`` and ``ahb_hresp`` forced to 1 and 0 by the synchronized fabric reset
       in ``facc``
     - the registers behind them have a synchronous reset, so the AHB outputs kept their state
       until the next ``clk_fabric`` edge after ``rst_fabric_n`` fell, against the interface
       specification (design review, row T2)

The two changes of revision 1.3 add four registers: the two written bits in the fabric
domain and the two load bits of the held word. The outline is unchanged by every change.

Mutants left alive
------------------

The sign-off mutation check plants single faults in the RTL and runs the testbench on
each. The mutants that the testbench once left alive are these.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - outcome
   * - 6, ``facc_sync`` first stage of the BIST pin synchronizer inverted
     - a run starts on the falling edge of ``test_bist_start`` instead of the rising edge, which
       the interface specification forbids
     - caught by ``test=bist`` since the pin is also held high until ``test_bist_done`` rises
   * - 21, a bank's root clock gate enable held on
     - power only, since the gated registers hold their values through their own enables
     - caught by the idle and quarter runs of the extra bench, which require each bank's root
       gate to be closed while the bank has nothing to do
   * - 108, ``facc_mbist`` checkerboard flag of the read pipeline loaded in the cycles without a
       read
     - none. The flag changes only when the engine leaves idle or starts a new background, and
       the first element of each background writes all 128 rows without reading, so the delayed
       flag equals the correct one in every read cycle
     - equivalent, left alive
   * - 110, one fence count left out of ``fence_done``
     - a drain can start reading while an update from that source to a row read first is still
       queued, and the update then falls in the next drain
     - caught by ``test=drain`` since each pair port is made the last source at each bank

Spare cells
-----------

The layout holds groups of spare cells in free sites of the standard-cell area, so that
later fixes can be made in metal alone. They are placed by a stage of their own between
the clock tree and routing, so routing and the routed repair take them into account.

Spare rule
~~~~~~~~~~

One spare group stands on every square of a 15 um grid over the core whose rows cover
at least half of it. A fix placed anywhere in the standard-cell area then has a group
within about 15 um (Manhattan). Such a wire costs a few picoseconds at SS (about 39 ohm
and 0.22 fF a micron on M2 and M3). A 30 um grid would give a fourth of the groups and
reaches of 30 um.

Within its square the group is placed where there are free sites, outside the keep-out
below, and within 8 um of the pins of an ungated or root-level net of ``clk_core``. In
the north-band squares whose centre lies within 15 um of the fabric clock's tree it must
also be within 8 um of an ungated net of ``clk_fabric``. Before routing a clock net is
known by its pins, which lie no nearer than its wires will. Among the places that
qualify, the one nearest the square's centre with the most free area around it is taken.
A square with no free place in reach of every clock it needs takes its best free place.

In this layout 138 squares qualify and 6 of them have no free place outside the
keep-out, so the layout holds 132 groups. One north-band square at the east end has no
place within reach of both clocks, and its group lies within reach of ``clk_fabric``
alone (see Clock reach).

Each group has 13 cells on 1.458 um2:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - why
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
     - inversion, and a pair makes a buffer
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - any two-input function with the inverters
   * - ``aoi21``, ``oai22``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - the multiplexers and enables that most register fixes need. An OAI22 with one
       input tied low is an OAI21
   * - ``buf0`` to ``buf2``
     - ``BUFx2_ASAP7_75t_R``
     - hold delay (in series up to three stages) and load splitting
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``
     - a register of the design's kind (27,482 of its 30,945 registers are this cell)
   * - ``icg``
     - ``ICGx1_ASAP7_75t_SL``
     - a clock gate of the tree's own cell, so that a new gated branch has the delay of
       the others
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - constants of both values for the fix, since a metal-only change can add no cell

The Vt is that of most of the design's logic and flops (RVT), which also leaks least of
the three, except for the clock gate. The Vt is drawn in the base layers, so a later
metal-only fix cannot change it. The 132 groups hold 1,716 cells on 192.5 um2, 0.92% of
the standard-cell area of the layout (20,828.2 um2 without fill and taps).

Every spare input is tied to the group's ``TIELO`` output, the flop's and the clock
gate's clock pins included, so the spare flops are on no scan chain and no clock. Their
outputs and the ``TIEHI`` output are left open. Every spare and every tie net is
``dont_touch``, so routing and the routed repair never size, buffer, move or remove
them. The project's scan and power checks exempt exactly the spares of the inventory.
Cells are named ``spare_<region>_g<NNN>_<kind>``, with the region ``north`` (the north
band), ``upper`` (the bank front ends) or ``channel`` (the rows between and beside the
macros), the group number in grid order, and the kind above. The tie net of a group is
``spare_<region>_g<NNN>_low``.

Clock reach
~~~~~~~~~~~

A spare flop can only be used if a clock is within reach of its clock pin by metal.
Most leaf nets are behind clock gates, so the groups are placed near ungated or
root-level nets (a root-level net is behind a bank's or the drain's root gate and ahead
of its leaf gates). A metal-only fix can join such a net anywhere along its wires, but
not a trunk (a net that drives only further clock buffers), because a branch from a
trunk's long wires misses the clock slew limit (run record "ECO 2: spare cells in the
1.1 layout", section Spare flops and clock reach: the trial).

The final stage (``flow/final.tcl`` with ``flow/spare_inventory.tcl``) writes the spare
inventory (``spares.txt``, handed off as ``facc_spares.txt`` among the views) and fails
if a spare flop or clock gate lies more than 10 um from every wire and pin of the
ungated or root-level nets that drive registers or clock gates, of ``clk_core``, or in
the north band of either clock. In this layout all 264 spare flops and clock gates are
within that reach. Six of them are near both clocks, and two, in the north band, near
``clk_fabric`` only.

Keep-out
~~~~~~~~

The spares hold their sites through routing and the routed repair, which must still be
able to size and buffer the paths that are close to their limits. The keep-out is the
cells on the worst setup and hold paths to every endpoint within 10 ps of its limit in
the stage's own timing after the clock tree (placement parasitics, SS and FF). Every
spare is kept 1.5 um clear of them. In this layout the keep-out holds 1,151 cells on the
paths to 288 endpoints. With the spares in place the routed repair ends at +1.85 ps of
setup slack and +10.21 ps of hold slack in the flow's own timing.

Stage
~~~~~

The stage (``flow/spares.tcl``, with the rule in ``flow/spare_rule.tcl`` and the group
placement in ``flow/spare_groups.tcl``) runs on the clock-tree database, and routing
starts from its result.

1. The design is timed at SS and FF with placement parasitics, and the keep-out is
   collected.
2. The free row area, the rows and the keep-out are mapped in 1 um bins, and the pins of
   each clock's nets are sorted by level.
3. A place is chosen in each square by the spare rule, and the group is created there
   with its tie net.
4. The spares are legalized alone, with every other cell locked and the keep-out,
   widened by 1.5 um, standing as placement blockages. The stage fails if any other cell
   has moved or changed.
5. Every spare and tie net is set ``dont_touch``.

Earlier releases
----------------

Releases 1.1 and 1.2 were made as ECOs on the 1.0 layout. Release 1.1 added
``STATUS.RANGE_ANY``, ``STATUS.DROP_ANY`` and version 2 in ``ID`` as a functional ECO,
and 1.2 put spare cells into the 1.1 layout. Their patches (``eco/eco1``, ``eco/eco2``),
stage scripts (``flow/eco1.tcl``, ``flow/eco2_*.tcl``, ``flow/spare_place.tcl``),
``scripts/eco_*.py``, ``scripts/def_splice.py`` and sign-off configurations
(``signoff/facc_eco1.toml``, ``signoff/facc_eco2.toml``, ``signoff/facc_eco2_trial.toml``)
stay in the tree, outside the build and the landing checks. They run at commit 858a10b,
whose ``make`` rebuilds 1.0 and both ECOs. Their runs are recorded in the run records
"ECO 1 on the 1.0 layout" and "ECO 2: spare cells in the 1.1 layout".
