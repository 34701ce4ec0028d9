Timing models against the routed design
=======================================

The Liberty models that ``make views`` writes were compared with the timing of
the same pins on the routed design. Both were taken from the final layout whose
DEF has the sha256
``2a31fdbec925be221d82f88bdb66253192d328342d90dd64a4ed241d9363439e``. For each
corner an OpenROAD session read the final DEF and SPEF, the libraries of that
corner alone and the block's constraints in the functional mode, as sign-off
times the block. For an input the figure is the setup requirement at the pin
relative to the clock pin, and for an output the clock-to-output delay from the
clock pin. Both are counted from the clock pin itself, after the constraints'
driving cell. The models were read at the slews that the session saw at the pins
and at the 5 fF output load plus the pin's own capacitance. ``make model-check``
(``scripts/model_check.py``) writes the tables below.

Five pins or fewer were taken from each interface, among them the import input
that misses setup at sign-off (``import_data[74]``). ``test_scan_out`` is left
out, because the functional mode holds it at zero through its gate on
``test_mode`` and neither side times it.

.. code-block:: text

   Endpoint: pair0_ready (output port clocked by clk_core)
      4.094   36.047   15.975   15.975 ^ clk_core (in)
     22.911    2.293  417.490 ^ u_core_reset_sync.second_stage$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
     26.092    0.894  703.958 v pair0_ready (out)
                      703.958   data arrival time
                      102.493   slack (MET)
   model check: SS mean arrival of clk_core at its registers 406.0 ps
   model check: 69 arcs compared, largest difference 2.8 ps as the top reads the models

Cause
-----

The setup arcs of every model lie 21.6 to 22.8 ps below the routed figure, which
is the 21 ps setup uncertainty. The difference does not grow with the delays from
FF to SS, so the derates of the setup paths are kept in the models. The
clock-to-output arcs lie 3.2% to 4.8% below, close to the 5% late derate, and by
about the same share at each corner. The models thus leave out the uncertainty,
and the late derate on their output arcs. The top adds both when it times the
block as a cell with its own uncertainty and derates. Read that way, every arc
agrees with the routed figure within 2.8 ps, and a model is never the kinder of
the two by more than 1.8 ps.

No change was made to the models. The integration notes, section Views, tell the
top to apply its setup uncertainty and late derate to the block's arcs.

Figures
-------

.. list-table:: Model against routed design, setup at inputs and clock-to-output at outputs
   :header-rows: 1

   * - interface
     - pin
     - figure
     - clock
     - SS model / routed (ps)
     - TT model / routed (ps)
     - FF model / routed (ps)
   * - pair
     - ``pair0_valid``
     - setup
     - clk_core
     - -82.7 / -60.8
     - -87.3 / -65.5
     - -80.1 / -58.4
   * - pair
     - ``pair0_data[0]``
     - setup
     - clk_core
     - -163.0 / -141.2
     - -146.6 / -124.7
     - -132.8 / -111.0
   * - pair
     - ``pair3_data[147]``
     - setup
     - clk_core
     - -144.1 / -122.3
     - -129.9 / -108.2
     - -119.8 / -98.1
   * - pair
     - ``pair0_ready``
     - clock to output
     - clk_core
     - 656.2 / 688.0
     - 487.7 / 510.8
     - 390.0 / 408.3
   * - pair
     - ``pair3_ready``
     - clock to output
     - clk_core
     - 631.0 / 661.1
     - 460.0 / 481.7
     - 363.2 / 380.1
   * - import
     - ``import_valid``
     - setup
     - clk_core
     - -139.6 / -117.9
     - -113.6 / -91.9
     - -97.0 / -75.3
   * - import
     - ``import_data[74]``
     - setup
     - clk_core
     - -147.6 / -125.8
     - -134.2 / -112.4
     - -118.8 / -97.1
   * - import
     - ``import_data[265]``
     - setup
     - clk_core
     - -154.8 / -133.1
     - -144.2 / -122.6
     - -133.2 / -111.6
   * - import
     - ``import_ready``
     - clock to output
     - clk_core
     - 619.0 / 649.0
     - 459.3 / 481.0
     - 368.2 / 385.3
   * - drain
     - ``drain_ready``
     - setup
     - clk_core
     - -76.2 / -54.4
     - -61.5 / -39.8
     - -51.0 / -29.3
   * - drain
     - ``drain_valid``
     - clock to output
     - clk_core
     - 653.1 / 684.4
     - 486.5 / 509.5
     - 390.7 / 408.9
   * - drain
     - ``drain_data[0]``
     - clock to output
     - clk_core
     - 598.6 / 626.9
     - 444.0 / 464.5
     - 357.3 / 373.5
   * - drain
     - ``drain_data[265]``
     - clock to output
     - clk_core
     - 568.1 / 594.8
     - 419.0 / 438.4
     - 334.6 / 349.8
   * - AHB
     - ``ahb_hsel``
     - setup
     - clk_fabric
     - 303.4 / 326.1
     - 204.0 / 226.7
     - 151.1 / 173.9
   * - AHB
     - ``ahb_haddr[2]``
     - setup
     - clk_fabric
     - 373.1 / 395.7
     - 254.0 / 276.7
     - 190.2 / 212.9
   * - AHB
     - ``ahb_hwdata[0]``
     - setup
     - clk_fabric
     - 258.7 / 281.1
     - 164.0 / 186.5
     - 115.3 / 137.8
   * - AHB
     - ``ahb_hreadyout``
     - clock to output
     - clk_fabric
     - 293.9 / 305.9
     - 201.4 / 208.9
     - 149.2 / 154.1
   * - AHB
     - ``ahb_hrdata[0]``
     - clock to output
     - clk_fabric
     - 258.0 / 268.1
     - 179.5 / 185.9
     - 135.7 / 140.0
   * - test
     - ``test_scan_en``
     - setup
     - clk_core
     - 486.5 / 508.2
     - 337.7 / 359.4
     - 252.3 / 274.1
   * - test
     - ``test_scan_in[0]``
     - setup
     - clk_core
     - -123.0 / -101.1
     - -122.6 / -100.7
     - -119.6 / -97.9
   * - test
     - ``test_scan_in[31]``
     - setup
     - clk_fabric
     - 47.4 / 70.2
     - 22.9 / 45.7
     - 9.3 / 32.1
   * - test
     - ``test_bist_done``
     - clock to output
     - clk_core
     - 700.8 / 734.4
     - 544.0 / 569.7
     - 453.3 / 474.5
   * - test
     - ``test_bist_fail``
     - clock to output
     - clk_core
     - 669.6 / 701.9
     - 525.5 / 550.4
     - 442.2 / 462.9

.. list-table:: Differences by corner
   :header-rows: 1

   * - corner
     - figure
     - arcs
     - model less routed (ps)
     - as the top reads the model, less routed (ps)
   * - SS
     - setup
     - 13
     - -22.8 to -21.6
     - -1.8 to -0.6
   * - SS
     - clock to output
     - 10
     - -33.6 to -10.1
     - +1.0 to +2.8
   * - TT
     - setup
     - 13
     - -22.8 to -21.6
     - -1.8 to -0.6
   * - TT
     - clock to output
     - 10
     - -25.7 to -6.4
     - +1.2 to +2.6
   * - FF
     - setup
     - 13
     - -22.8 to -21.7
     - -1.8 to -0.7
   * - FF
     - clock to output
     - 10
     - -21.2 to -4.3
     - +1.2 to +2.5

The mean clock arrival at the registers, which the port budgets start from, is
measured in the same sessions from the clock source, with the driving cell on
the clock pin.

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 406.0
     - 309.0
     - 253.8
   * - ``clk_fabric``
     - 138.0
     - 99.1
     - 77.5

The models rest on the macros' typical-only view, which the constraints derate by
10% on their cells, so they are estimates. None of the paths compared here passes
through a macro.

Not checked
-----------

Hold arcs, the early clock-to-output arcs, and the transition and capacitance
tables were not compared. Neither were loads other than 5 fF, nor the scan modes,
for which no model is written. The model writer leaves out path exceptions given
with ``-to`` or ``-through``. Of those the constraints have only the hold false
paths between the two clocks, which can make a model's hold arcs between the
clocks tighter than the block, never looser.

The comparison was repeated on the closing layout of commit b622c74 (DEF sha256
9fbcb065): 69 arcs, largest difference 2.8 ps as the top reads the models, with the
mean arrival of ``clk_core`` at 414.8, 316.6 and 260.8 ps at SS, TT and FF.

It was repeated once more on the layout of commit 5e99975 (DEF sha256 83d57544), whose
views came from ``make signoff`` in a fresh clone (the script run by hand on those
views): 69 arcs, largest difference 2.8 ps as the top reads the models, with the mean
arrival of ``clk_core`` at 406.4, 309.5 and 254.3 ps at SS, TT and FF, and of
``clk_fabric`` unchanged at 137.9, 99.0 and 77.4 ps.
