Bank routing 3
==============

The bank of commit 4181fa4 (38,558 cells at synthesis, signoff size) was built again from its floorplan in ``build/s4_bank`` with the synthesis of ``bank-route-2`` and the flow files of commit 7db8617. The one change is the grid's bridge over SRAM column A (Power grid in the bank floorplan). The run is called ``bank-route-3`` below.

Cause
-----

The grid check of ``bank-route-2`` listed about 2,000 pins and shapes of the rows between the SRAM columns as cut off, and its list stopped there. Run in full on that floorplan, ``check_power_grid`` lists 14,498 items a net: every followpin, every via stack pad on M3, every tap and SRAMs 2 and 3, and nothing on M5 or of the two column A SRAMs. No row lies under column A, so its straps touched only those two SRAMs and formed a piece of the grid of its own, and the check judged all other shapes against it. With the two M4 bars that join the column's straps to the first straps over the rows, ``check_power_grid`` passes for ``VDD`` and ``VSS`` on the floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bank-route-2``
     - ``bank-route-3``
   * - Worst setup slack after placement
     - -4.5 ps
     - -4.5 ps
   * - Worst setup and hold slack after the tree and repair
     - -0.9 ps, not recorded
     - -0.9 ps, -5.3 ps (placement parasitics)
   * - Global route overflow, worst setup slack after repair
     - 0, -30.9 ps
     - 0, -25.1 ps
   * - Detailed route, 8 threads
     - 1 h 54 min, 64 passes, 3 shorts left
     - 1 h 25 min, 0 violations after its last pass (23.1 GB)
   * - Violations after the passes of the detailed route
     - 
     - 23,162, 4,818, 3,426, 153, 64, 13, 13, 0

Sign-off
--------

``signoff run signoff/wcc_bank.toml -D work=build/s4_bank --record`` (run ``wcc_bank_s4r``) took 58 minutes at ``-j 3``. Its verdict was SIGNOFF FAIL with 20 checks passed, but grid, routing, ir and lvs failed only because every item of theirs passed while ``signoff/pending`` still listed them as open. Those rows are gone, and the second recorded run on the same layout (``wcc_bank_s4r2``, 51 minutes) says SIGNOFF OPEN with 24 checks passed and slack, clocks and electrical open, with the same figures. Its main figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``bank-route-2`` (``wcc_bank_s3r``)
     - ``bank-route-3`` (``wcc_bank_s4r``)
   * - Setup at SS
     - -103.8 ps, 1,815 endpoints
     - -77.2 ps, 1,528 endpoints, -39.1 ns in all
   * - Hold at FF, TT and SS
     - -44.4 ps at FF, 1,154 endpoints
     - -46.4 ps (1,131), -36.4 ps (235), -24.3 ps (30)
   * - Slew and capacitance at SS
     - 215 pins, 2 pins
     - 322 pins (worst 0.92 ns at a slot data input, against 0.32 ns), 1 pin (25.8 fF against 23.0 fF)
   * - Clock pin slew at TT
     - 142.4 ps on 5 pins
     - 146.2 ps on 5 of 10,242 pins, against 60 ps
   * - Grid
     - rows read as cut off
     - passed, each net in one piece
   * - Static IR drop, ``VDD`` and ``VSS``
     - not computed
     - 0.53% and 0.75%, against 1%, from the 512 stack points a net
   * - Routing, LVS and DRC
     - 3 shorts, 1 of them on ``VSS``
     - passed
   * - Power in the workload
     - 44.4 mW
     - 44.4 mW

The worst setup path runs from the merge word register to the response data register, and the worst hold misses are scan hops (``QN`` to ``SI``) between slot and response registers. The slew misses sit on the slot data inputs, which the flow's own estimates did not show.

Routed repair
-------------

The rewritten routed repair (``make bank-repair``, on a copy in ``build/s4_bank_eco`` with the flow's own extraction on 8 threads) started from setup -75.9 ps, hold -38.6 ps at FF, 321 slew misses. It changed 2,668 cells and took up the wires of 5,461 nets (5,736 nets with 66,713 of about 558,000 guides left to route), but the first pass of its detailed route reported 1,199,009 violations at 30% and was stopped. On a copy of ``bank-route-2`` the same script had reported 3,913 at 30%. The cause is not found, so the stage stays open and the bank's timing misses stand.

Own checks
----------

``make checks CHECK_LEVEL=bank`` on the routed database of ``bank-route-3``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan
     - passed
   * - SLVT share
     - 5.59% of 48,780 logic cells (2,728 SLVT, 46,052 LVT), against 25%; passed
   * - Cells
     - 48,780 logic cells, over the ceiling of 44,000; failed
   * - Scan shift
     - the bank's 4 chains shift through the routed netlist; passed
