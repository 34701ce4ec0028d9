Routed repair: slew and load limits
===================================

The layout of commit 681fe14 failed the sign-off electrical check on three pins at SS
and one at TT, in every mode.

.. code-block:: text

   load_slew35006/A     410 ps at SS, 341 ps at TT (limit 320 ps)
   rebuffer33652/A      337 ps at SS
   rebuffer33651/Y      334 ps at SS

Cause
-----

Each pin sat on a net that the ECO had made or changed and that the router then took a
long way. ``load_slew35006/A`` was driven by a BUFx2 44 um away, with 46 fF of wire
where the global route had promised far less. The ECO repaired slew on the global
routes, routed, and wrote the layout without looking at the extracted wires again.

Fix
---

The ECO now repairs slew and load with a 10% margin, extracts the routed wires,
repairs again if any pin is over a limit, and then sizes up the driver of any net still
over (a buffer or inverter by two steps, any other cell, flops included, to its next
drive strength within the allowed cells), up to three passes, each routed and extracted.
A larger driver loads the net in front of it, so the second pass catches what the
first pass moves upstream.

.. list-table::
   :header-rows: 1

   * - layout
     - after routing
     - after the second repair
     - after sizing
     - sign-off
   * - 681fe14
     - not read
     - no such round
     - no such round
     - 3 pins at SS (410 ps), 1 at TT
   * - SLVT hold rebuild, no sizing
     - 9
     - 2 (327 ps, flow extraction)
     - no such round
     - none over 320 ps (worst 309 ps)
   * - sizing of buffers and inverters only
     - 8
     - 5
     - 5 (331 ps, a flop's output among them)
     - not run
   * - sizing of any driver, closing layout (b622c74)
     - 8
     - 5
     - 0, one pin at 329 ps after the last timing round
     - none over the limit (electrical 19 of 19 in the closing whole run)

The flow's extraction reads slews about 5% above the sign-off extraction (327 ps against
309 ps on the same pin), so a pin that the ECO leaves just under the limit is not at risk.
