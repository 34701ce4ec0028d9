Interface specification
=======================

The force accumulator ``facc`` adds pair results from one quadrant of the
pair-interaction array into per-atom sums. Each accepted pair result updates two
atoms. The sums are 64-bit two's complement fixed point, wrap modulo 2^64, and are
read out and cleared by the drain port. This document states what can be seen at
the ports and registers, and is the reference from which the testbench and the
reference model are written.

The sizing parameter ``NUM_BANKS`` (4 to 7) sets the number of atom slots held,
128 times ``NUM_BANKS``. Slot ``s`` lives in bank ``s[9:7]``, row ``s[6:0]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 709 ps. Every pair, import, drain and test port is synchronous to it.
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``clk_fabric``
     - in
     - fabric clock, 2.0 ns, asynchronous to ``clk_core``. The AHB-Lite port is synchronous to it.
   * - ``rst_fabric_n``
     - in
     - fabric reset, active low, asynchronous assertion

Both clocks must run while either reset is asserted. ``rst_core_n`` must stay low
for at least 8 ``clk_core`` cycles and ``rst_fabric_n`` for at least 4
``clk_fabric`` cycles. Each reset is released inside the block through a
synchronizer of its own domain. The synchronizer's output rises at the second or
third rising edge of that clock after the pin rises, and logic runs from the next
edge, so the AHB port takes its first transfer at the third or fourth rising edge
of ``clk_fabric`` after ``rst_fabric_n`` rises.

Each clock may run with a longer period than stated. Figures counted in cycles of
the other clock hold at the stated periods, and with a slower core clock
``rst_fabric_n`` must also stay low for at least 2 ``clk_core`` cycles.

Pair result ports
-----------------

There are four identical ports, ``pair0_`` to ``pair3_``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``pairN_valid``
     - in
     - a pair result is offered
   * - ``pairN_data[147:0]``
     - in
     - the pair result, fields below
   * - ``pairN_ready``
     - out
     - the port takes the pair at this edge if ``pairN_valid`` is also high

.. list-table:: Pair data fields
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[9:0]``
     - ``slot_a``, the first atom
     - unsigned
   * - ``[19:10]``
     - ``slot_b``, the partner atom
     - unsigned
   * - ``[51:20]``
     - ``fx``
     - IEEE 754 binary32
   * - ``[83:52]``
     - ``fy``
     - IEEE 754 binary32
   * - ``[115:84]``
     - ``fz``
     - IEEE 754 binary32
   * - ``[147:116]``
     - ``energy``, the pair energy
     - IEEE 754 binary32

A transfer takes place at a rising edge of ``clk_core`` at which both
``pairN_valid`` and ``pairN_ready`` are high. ``pairN_ready`` comes straight from
a register and does not depend on ``pairN_valid`` in the same cycle. Once
``pairN_valid`` is high, the source may not change ``pairN_data`` or lower
``pairN_valid`` until the transfer has taken place.

Each accepted pair becomes two updates:

.. list-table::
   :header-rows: 1

   * - update
     - slot
     - force added
     - energy added
   * - A
     - ``slot_a``
     - ``conv(fx, Sf)``, ``conv(fy, Sf)``, ``conv(fz, Sf)``
     - ``conv(energy, Se - 1)``
   * - B
     - ``slot_b``
     - ``conv(-fx, Sf)``, ``conv(-fy, Sf)``, ``conv(-fz, Sf)``
     - ``conv(energy, Se - 1)``

``Sf`` and ``Se`` are the signed exponents in ``FORCE_SCALE`` and
``ENERGY_SCALE``. ``-x`` is ``x`` with its sign bit inverted, NaN included.
Each atom thus receives half the pair energy at scale ``Se``.

An update whose slot is 128 times ``NUM_BANKS`` or more is dropped: it changes no
sum, sets the port's bit in ``DROP_FLAGS`` and adds one to ``DROP_COUNT``. The
other update of the same pair is not affected, and a dropped update never waits
for a bank.

Conversion
----------

``conv(x, S)`` turns a binary32 value ``x`` into a 64-bit two's complement
integer:

* If ``x`` is NaN or infinite, the result is zero and the range flag is set.
* Otherwise let ``v = x * 2^S`` exactly, with subnormal inputs taken at their
  exact value. ``v`` is rounded to the nearest integer, ties to even.
* If the rounded value lies in ``[-2^63, 2^63 - 1]`` it is the result. Otherwise
  the result is zero and the range flag is set.

``S`` is ``Sf`` for the three forces and ``Se - 1`` for the energy, where ``Sf``
and ``Se`` range over -128 to 127. The range flag of a component is bit
``4*b + c`` of ``RANGE_FLAGS``, where ``b`` is the bank of the updated slot and
``c`` is 0 for ``fx``, 1 for ``fy``, 2 for ``fz`` and 3 for the energy. Because
update B converts the negated value, a force of exactly ``-2^63 / 2^Sf`` is in
range for update A and out of range for update B.

Each component of an update adds its result to the sum of that component of the
slot, modulo 2^64. The sums are therefore exact and independent of the order of
arrival whenever the true sum fits in 64 bits.

Import port
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``import_valid``
     - in
     - an import word is offered
   * - ``import_data[265:0]``
     - in
     - the word, in the atom layout below
   * - ``import_ready``
     - out
     - the port takes the word at this edge if ``import_valid`` is also high

The handshake rules are those of the pair ports. An import word adds its four
64-bit values to the four sums of its slot, modulo 2^64, with no conversion and
no range flag. A slot out of range is dropped, sets bit 4 of ``DROP_FLAGS`` and
adds one to ``DROP_COUNT``.

.. list-table:: Atom layout, used by the import and drain ports
   :header-rows: 1

   * - bits
     - field
   * - ``[9:0]``
     - ``slot``
   * - ``[73:10]``
     - ``fx`` sum
   * - ``[137:74]``
     - ``fy`` sum
   * - ``[201:138]``
     - ``fz`` sum
   * - ``[265:202]``
     - ``energy`` sum

Drain port
----------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``drain_valid``
     - out
     - an atom is offered
   * - ``drain_data[265:0]``
     - out
     - the atom, in the atom layout
   * - ``drain_ready``
     - in
     - the integrator takes the atom at this edge if ``drain_valid`` is also high

A drain is started by writing ``DRAIN_START``. The block first waits until every
update accepted before the command reached the core has been added. It then
reads and clears every slot exactly once, in the order row 0 of banks 0 to
``NUM_BANKS - 1``, then row 1 of every bank, up to row 127. Each atom on the port
carries its slot and its four sums, and the sums of that slot are zero from that
moment on. A drain streams one atom a cycle while ``drain_ready`` is high, and
``drain_ready`` may stay low for any time without loss. ``drain_valid`` and
``drain_data`` come straight from registers and hold their values until the atom
is taken. ``STATUS.DRAIN_BUSY`` falls after the last atom has been taken.

Pairs and imports may arrive during a drain. Each such update is contained in
exactly one drain: in this one if it is added before its slot is read, otherwise
in the next one. Updates from one pair port, or from the import, to one slot are
added in the order in which they were accepted.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type. NONSEQ and SEQ start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - size. Only word transfers (``3'b010``) are supported.
   * - ``ahb_hburst[2:0]``
     - in
     - not used
   * - ``ahb_hprot[3:0]``
     - in
     - not used
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - the bus is ready, so an address phase with ``ahb_hsel`` high is taken
   * - ``ahb_hrdata[31:0]``
     - out
     - read data
   * - ``ahb_hreadyout``
     - out
     - the slave ends the data phase
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR

An address phase is taken at a rising edge of ``clk_fabric`` with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high. A word transfer to a register in the
fabric domain completes with OKAY and no wait state. A transfer to a register in
the core domain is passed to the core through a handshake and completes with
OKAY after 4 to 12 wait states. The two-cycle ERROR response (``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high) ends:

* a transfer whose size is not a word or whose ``ahb_haddr[1:0]`` is not zero, at
  any address,
* a transfer to a core-domain register while ``STATUS_F.CORE_BUSY`` is high,
* a transfer to a core-domain register that is waiting when
  ``STATUS_F.CORE_BUSY`` rises. Its handshake is withdrawn and it has no effect.

A read of an address that no register uses returns zero and a write to it is
ignored, both with OKAY and no wait state, in either domain's range and whatever
the state of ``CORE_BUSY``. A write to a read-only register is ignored with OKAY,
and ``ahb_hrdata`` keeps its last value after a write.
As soon as ``rst_fabric_n`` is asserted, and until the fabric domain leaves reset,
``ahb_hreadyout`` is high, ``ahb_hresp`` is low and no transfer is taken.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0xFACC02nn
     - ``[7:0]`` ``NUM_BANKS``, ``[15:8]`` version: 2 from revision 1.1 (1 in revision 1.0), ``[31:16]`` 0xFACC
   * - 0x004
     - ``CTRL``
     - fabric
     - RW
     - 0
     - ``[0]`` ``PORT_EN``: the pair and import ports may accept
   * - 0x008
     - ``FORCE_SCALE``
     - fabric
     - RW
     - 0
     - ``[7:0]`` ``Sf``, signed
   * - 0x00C
     - ``ENERGY_SCALE``
     - fabric
     - RW
     - 0
     - ``[7:0]`` ``Se``, signed
   * - 0x010
     - ``STATUS_F``
     - fabric
     - RO
     - 0x1
     - ``[0]`` ``CORE_BUSY``: the core is in reset or in the memory clear that follows it, ``[1]`` ``CONFIG_PENDING``: the configuration has not yet reached the core
   * - 0x020
     - ``COMMAND``
     - core
     - WO, reads 0
     - 0
     - ``[0]`` ``DRAIN_START``, ``[1]`` ``BIST_START``: write 1 to start
   * - 0x024
     - ``STATUS``
     - core
     - RO, W1C on ``[5:4]``
     - 0
     - ``[0]`` ``PORTS_OPEN``, ``[1]`` ``DRAIN_BUSY``, ``[2]`` ``BIST_BUSY``, ``[3]`` ``QUIET``, ``[4]`` ``BIST_REFUSED``, ``[5]`` ``DRAIN_REFUSED``, ``[6]`` ``BIST_DONE``, ``[7]`` ``BIST_FAIL``; from revision 1.1: ``[8]`` ``RANGE_ANY``, ``[9]`` ``DROP_ANY`` (read only, 0 in revision 1.0)
   * - 0x028
     - ``RANGE_FLAGS``
     - core
     - RO, W1C
     - 0
     - bit ``4*b + c``: a range fault in bank ``b``, component ``c``
   * - 0x02C
     - ``DROP_FLAGS``
     - core
     - RO, W1C
     - 0
     - ``[3:0]`` pair port N dropped an update, ``[4]`` the import port dropped a word
   * - 0x030
     - ``BIST_FAIL_MAP``
     - core
     - RO
     - 0
     - bit ``4*b + c``: the macro of bank ``b``, component ``c``, failed the last BIST
   * - 0x040
     - ``PAIR_COUNT``
     - core
     - RO, a write clears
     - 0
     - pairs accepted on all four ports, modulo 2^32
   * - 0x044
     - ``IMPORT_COUNT``
     - core
     - RO, a write clears
     - 0
     - import words accepted
   * - 0x048
     - ``DROP_COUNT``
     - core
     - RO, a write clears
     - 0
     - updates and import words dropped
   * - 0x04C
     - ``DRAIN_COUNT``
     - core
     - RO, a write clears
     - 0
     - atoms taken on the drain port

A read of a core-domain register returns its value at the moment the core takes
the request. Counters see events one cycle late, and a write that clears a
counter counts the events of its own cycle after the clear. When a flag is set
and cleared in one cycle, the set wins. A ``COMMAND`` write with both bits set
takes the drain and refuses the BIST. Reserved bits read 0. ``PAIR_COUNT`` and ``IMPORT_COUNT`` count every
accepted transfer, whether or not its updates are dropped. ``CONFIG_PENDING``
is set from the end of the data phase of the write that starts a copy.
``QUIET`` is high when the ports are closed, every accepted update
has been added, and neither a drain nor a BIST run is under way. ``BIST_DONE`` and
``BIST_FAIL`` follow the pins ``test_bist_done`` and ``test_bist_fail``.

``RANGE_ANY`` is high while any bit of ``RANGE_FLAGS`` is set, and ``DROP_ANY``
while any bit of ``DROP_FLAGS`` is set, so one read of ``STATUS`` shows every
fault. Each reads exactly as a read of its flags register in the same access
would: it is set from the cycle in which a flag is set, stays set after a W1C
write that leaves any flag set, is low once a W1C write has cleared every flag,
and is low after a core reset. Writes to these bits are ignored.

A drop flag is set in every read whose address phase is taken after the transfer
that raised it was accepted. A range flag is set in every read whose address phase is
taken at least 64 ``clk_core`` cycles after that transfer, or 8 cycles if no other
transfer, on any port and in the same cycle included, was accepted in the 64 cycles
before it or the 8 after it. A flag that a W1C write has cleared is raised again
only by a transfer accepted less than 64 cycles before the address phase of that
write, or later.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID`` version
     - changes at the ports and registers
   * - 1.0
     - 1
     - first release
   * - 1.1
     - 2
     - ``STATUS.RANGE_ANY`` and ``STATUS.DROP_ANY``; the version in ``ID``. No change to the ports, their timing or the pin order.
   * - 1.3
     - 2
     - what a configuration copy carries after a fabric reset (section Configuration), and the values of ``ahb_hreadyout`` and ``ahb_hresp`` from the assertion of ``rst_fabric_n`` (section AHB-Lite slave).

Configuration
~~~~~~~~~~~~~

``CTRL``, ``FORCE_SCALE`` and ``ENERGY_SCALE`` are held in the fabric domain and
copied to the core as one word. A copy starts after each write to one of them,
and once more when ``STATUS_F.CORE_BUSY`` falls at the end of the memory clear
after a core reset, so a core that was reset alone gets back the values that the
three registers hold. ``CONFIG_PENDING`` is high from the write until the core
holds the new word. A fabric reset alone sends nothing to the core: the core keeps
its scales, closes the pair and import ports as soon as it sees the fabric reset,
and opens them again only after software has written ``CTRL.PORT_EN``. After a
fabric reset a copy carries ``PORT_EN`` and only those scales that software has
written since that reset, and the core keeps the others. A core never converts
with scale values that it did not receive from a write or from the copy after its
own reset. A new scale takes effect in the core at once, so software changes the
scales only while the sums are empty, after a drain. ``CORE_BUSY`` reads 1 for
the first two fabric cycles after a fabric reset, while its synchronizer fills.

Ports open
~~~~~~~~~~

``pairN_ready`` and ``import_ready`` can be high only while ``STATUS.PORTS_OPEN``
is high, which requires all of:

* the core is out of reset and has finished clearing its memories,
* the core holds a configuration word with ``PORT_EN`` set, sent after its last reset,
* the fabric domain has not been reset since that word was sent,
* no BIST runs.

When ``PORT_EN`` is cleared, ports close within a few cycles and updates already
accepted are still added.

Built-in self-test
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``test_bist_start``
     - in
     - a rising edge requests a BIST run. Asynchronous. The pin must stay low for at least 2 ``clk_core`` cycles before the edge and high for at least 2 after it.
   * - ``test_bist_done``
     - out
     - the last BIST run has finished
   * - ``test_bist_fail``
     - out
     - the last BIST run found a fault in at least one macro

A BIST start, from ``COMMAND.BIST_START`` or from a rising edge of
``test_bist_start``, is taken only while ``STATUS.QUIET`` is high. Otherwise it is
refused, sets ``STATUS.BIST_REFUSED`` and changes nothing else. A taken run lowers
``test_bist_done`` and ``test_bist_fail``, tests every macro at once with March C-
over a solid and a checkerboard background, writes every row of every macro to
zero, and then raises ``test_bist_done``, with ``test_bist_fail`` and
``BIST_FAIL_MAP`` giving the result. The sums are lost. The run takes about 1,700
core cycles. A ``DRAIN_START`` while BIST runs, or while a drain runs, is refused
and sets ``STATUS.DRAIN_REFUSED``. A rising edge of ``test_bist_start``
during the memory clear after a core reset is ignored.

Scan
----

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``test_mode``
     - in
     - static. High in both scan modes: the reset pins then act directly, without their synchronizers.
   * - ``test_scan_en``
     - in
     - shift when high
   * - ``test_scan_in[31:0]``
     - in
     - chain inputs
   * - ``test_scan_out[31:0]``
     - out
     - chain outputs

In functional use ``test_mode`` and ``test_scan_en`` are low. The tester leaves
one idle ``clk_core`` cycle between the last shift edge and the capture edge, and
between the capture edge and the first shift edge, so ``test_scan_en`` has two
core periods to reach every flip-flop. There are 32 chains,
each inside one clock domain. The scan flip-flops have an inverting output, so a
chain can deliver each bit inverted, and the chain order, lengths and polarity
are given by the flow's scan report.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - ``rst_core_n`` low
     - ``pairN_ready``, ``import_ready`` and ``drain_valid`` fall asynchronously, within 0.5 ns of the pin. Updates in flight, a transfer at a rising edge of ``clk_core`` within that time, and a running drain or BIST are lost. ``STATUS_F.CORE_BUSY`` rises within 3 fabric cycles, and a core-domain access that is waiting then ends with ERROR.
   * - ``rst_core_n`` released
     - every row of every macro is written to zero (about 140 core cycles), flags and counters are zero, and ``CORE_BUSY`` falls. The fabric side then copies its configuration, and the ports open if ``PORT_EN`` is set.
   * - ``rst_fabric_n`` low
     - the AHB port returns to its reset state and fabric registers take their reset values. The core keeps its sums, scales, flags and counters, finishes updates already accepted and any running drain or BIST, and closes the pair and import ports within 4 core cycles.
   * - ``rst_fabric_n`` released
     - the AHB port takes transfers from the edge given under Clocks and resets. The ports stay closed until ``CTRL.PORT_EN`` is written.
   * - both together
     - as a core reset, with fabric registers at their reset values, so the ports stay closed.

No port takes a transfer while the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the same slot in consecutive cycles, from any ports
     - every update is added, each exactly once
   * - ``slot_a`` equal to ``slot_b``
     - the slot receives the energy twice, and the forces cancel exactly, except a force of exactly ``-2^63 / 2^Sf``, which leaves ``-2^63`` and sets the range flag (see Conversion)
   * - an import and a pair update to one slot
     - both are added, in either order, with the same sum
   * - a drain and an update to one slot
     - the update is in exactly one drain, this one or the next
   * - an AHB access during a core reset or the clear after it
     - ERROR for core-domain registers, OKAY for fabric-domain registers
   * - ``BIST_START`` while not quiet
     - refused, ``BIST_REFUSED`` set
   * - ``DRAIN_START`` during a drain or BIST
     - refused, ``DRAIN_REFUSED`` set
   * - ``BIST_START`` from the pin and the slave together
     - one run
   * - a configuration write during a copy
     - a second copy follows with the newest values
   * - the four ports and the import competing for one bank
     - each bank serves its sources in turn, and the order between sources is free

Pin order
---------

The outline is a rectangle with its long side to the north. Pins are placed in
this order:

.. list-table::
   :header-rows: 1

   * - edge
     - order
   * - north, west to east
     - ``pair0_``, ``pair1_``, ``pair2_``, ``pair3_``, ``rst_core_n``, ``import_``, ``drain_``, ``ahb_``
   * - south, west to east
     - ``test_mode``, ``test_scan_en``, ``test_bist_start``, ``test_bist_done``, ``test_bist_fail``, then ``test_scan_in[k]`` and ``test_scan_out[k]`` for k from 0 to 31
   * - west, south to north
     - ``clk_core``
   * - east, south to north
     - ``clk_fabric``, ``rst_fabric_n``

Within a group the signals follow the order of the group's table above, and each
bus runs from bit 0 at the west end to its top bit at the east end. The pin order
file of the hand-off is generated from this section.
