Power check: wires in the power report
======================================

The closing whole run's notes left the project's power check 19% below ``make views``
on the same layout (92.6 against 114.24 mW of standard-cell power in the sustained
window), with the cause not found.

Cause
-----

With no SPEF given, the check extracted the layout's wires itself and then read the
power report at once. OpenROAD's extraction reaches timing and power only through a
parasitics file read back: read straight after the extraction, the report of annotated
drivers on the final layout of commit 5dc5a9d gave

.. code-block:: text

   Found 115738 unannotated drivers.      (after extract_parasitics)
   Found 34 unannotated drivers.          (after write_spef and read_spef)

so the check had counted pin loads alone. ``make views`` reads the final SPEF and was
not affected.

Change
------

The check writes its extraction to a SPEF under its work folder (one for each of the
three windows) and reads it back, reports the annotation, and fails when more than 100
drivers lack wires (the 34 left are tie cells and unloaded outputs). A run that reads
no parasitics at all says so in its result line, as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - parasitics
     - sustained standard cells
     - idle share
     - quarter share
     - verdict
   * - closing layout (b622c74), before the change
     - own extraction, not read back
     - 92.6 mW
     - 9.0%
     - 32.1%
     - PASS
   * - closing layout (b622c74), ``make views``
     - final SPEF
     - 114.24 mW
     - 8.1%
     - 31.4%
     - PASS
   * - layout of 28b6ee1, after the change (``make -k checks``)
     - own extraction, read back
     - 112.89 mW
     - 8.2%
     - 31.5%
     - PASS
   * - same layout, a SPEF holding one net (bad input)
     - ``--spef`` with one net
     - none
     - none
     - none
     - FAIL: 115875 drivers without wires, in each window

The check took 806 s with the other own checks at four threads.
