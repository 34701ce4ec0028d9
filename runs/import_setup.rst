Import inputs: setup at SS against hold at FF
==============================================

The layout of commit 681fe14 missed setup at SS in ``func`` and ``scan_capture`` on
six import endpoints by up to 2.9 ps (sign-off slack). Every miss ran from an
``import_data`` pin to one of the two entries of the import skid buffer
(``u_import.entry_data[0]`` and ``[1]``), whose budget is 390 ps of the 709 ps period.

.. code-block:: text

   fail setup/func/SS: -0.0029 ns (at least 0), import_data[74] to u_import.entry_data[1][74]$_DFFE_PP_/D; 6 of 98331 endpoints miss

Cause
-----

The data path is short: a port buffer and a few microns of wire. The rest is hold
delay. At SS the path to ``u_import.entry_data[1][74]`` read as follows (flow timing,
routed parasitics, one corner loaded):

.. code-block:: text

   input external delay            390.0
   input12983 (BUFx2, port buffer)  49.6
   hold22576..hold35414 (5 buffers) 171.0
   capture clock 65.5 ps ahead of the reference register's launch
   slack                            -15.0 (flow timing), -2.9 (sign-off)

The entry registers' leaf gates hang low on the tree, so their clock arrives 24 ps
before the mean register arrival at SS and 29 ps after it at FF. Their clock path
carries more wire delay than the average one (SS to FF ratio 1.48 against 1.76), so no
shift of their clock helps both corners. At FF the late clock needs about 50 ps of hold
delay, and RVT buffers that give it at FF cost about twice that at SS.

Two faults of the flow made it worse than it had to be. The routed repair timed both
corners in one session against one reference register for the port budgets, which sat
up to 16 ps early at SS, and it read the constraints before the extracted wires, so
that register was chosen on clock arrivals without wire parasitics. The flow therefore
saw the import paths several ps better than sign-off did and left them.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - import setup at SS
     - note
   * - 681fe14
     - none
     - -2.9 ps (sign-off)
     - 6 endpoints
   * - reference by side
     - two-corner sessions take a reference register at or after the mean at SS and at or
       before it at FF for inputs (the reverse for outputs); chosen within 0.6 ps of the mean
     - -3.6 ps (flow, after the ECO)
     - the ECO added 617 hold buffers against the true FF view; the router left 5 markers
       and extraction refused the layout, so the ECO now routes the nets at markers anew
   * - trimmed hold buffers
     - hold buffers on late paths removed while their hold slack covered them, then hold
       repaired again
     - -1.95 ps (flow)
     - the repair put back 73 buffers for 48 removed
   * - SLVT hold buffers
     - on every path under the setup margin the hold buffers are removed and put back from
       SLVT buffers alone (delay ratio SS to FF 1.63 against 1.90 for RVT)
     - -6.6 ps (sign-off), -0.9 ps (flow)
     - 15 endpoints; electrical passed at sign-off. The gap to sign-off came from choosing the
       reference register before the wires were read
   * - parasitics first, estimate at routing
     - extracted wires read ahead of the constraints in the ECO and final sessions, and
       placement estimates ahead of them at routing
     - not read
     - the routing stage's repair came out differently and left -22.3 ps on ``drain_ready``
       to clock-gate enables and -17.0 ps on bank sums to the drain; the estimate at routing
       was dropped
   * - parasitics first, ECO on every late path
     - the SLVT rebuild on all paths under the margin, register paths included
     - not read
     - the rebuilt hold buffers at the macro pins crowded the router (606 markers, 921 after
       routing the marked nets anew); the rebuild is kept to paths from inputs, and the router
       first goes on from its own wires
   * - input paths only, sizing of any driver
     - as above, with the limit rounds sizing flops too
     - -1.07 ps (flow)
     - ``import_data[30]`` kept 30 ps more hold than FF needed, from buffers put in before
       routing, because its path was just above the margin when the ECO looked
   * - closing layout (b622c74)
     - rebuild on input paths within 20 ps of the margin, and a last setup and hold round
     - met (sign-off)
     - the whole run missed only ``drain_ready`` to ``u_drain.busy`` by 0.125 ps, a path
       of logic from the drain port rather than a hold-buffered one
   * - LVT swap (5dc5a9d)
     - the RVT cells of a path still short of setup go to LVT, taken back if hold fails
     - met
     - one cell swapped (the capture register), flow timing +2.69 ps at worst

The import inputs now meet setup at SS with their hold buffers in SLVT, and hold at FF
with the 5 ps margin. They remain the ports nearest the limit, because the entry
registers' clock arrives early at SS and late at FF against the mean. A change of the
tree that gave their branch the average ratio of gate to wire delay would widen the
window; it was not tried.
