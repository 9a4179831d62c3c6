Bank routing 4
==============

The bank of ``bank-route-3`` was built again from its placement in ``build/s5_bank`` with the flow files of commit a982146. The one change before routing is the scan reorder after the tree (Scan in the bank floorplan). After the final report, the threshold voltage ECO (``make bank-vt-eco``, commit 5f68ba8 and the fix of the next commit) swapped cell flavours on the routed database, and the views and GDS were written again. The run is called ``bank-route-4``.

Tree, route and ECO
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bank-route-3``
     - ``bank-route-4``
   * - Scan hops between leaf nets
     - 8,322
     - 1,146
   * - Hold misses after the tree, hold buffers
     - 6,035 endpoints, 5,160 buffers
     - 2,686 endpoints, 1,890 buffers
   * - Global route overflow, worst setup slack after repair
     - 0, -25.1 ps
     - 0, -16.6 ps
   * - Detailed route, 8 threads
     - 1 h 25 min, 0 violations (23.1 GB)
     - 1 h 23 min, 0 violations (23.3 GB)
   * - Cells after routing (own check)
     - 48,780
     - 45,508
   * - Setup and hold after routing, the flow's extraction
     - -75.9 ps (1,546 endpoints), -38.6 ps (1,003)
     - -59.6 ps (252 endpoints), -42.3 ps (352)
   * - After the threshold voltage ECO
     - 
     - -23.9 ps (5 endpoints), -42.3 ps (349); 654 cells one flavour faster, 8 slower; SLVT 7.6%

The ECO moves a cell on a setup miss one flavour faster only where its hold slack is above 15 ps, and a cell on a hold miss one flavour slower only where its setup slack is above 40 ps. Without the hold floor, on ``bank-route-3``, setup reached -13.5 ps but hold fell from -38.6 to -59.8 ps. Most hold misses are scan hops from a flip-flop's output straight to the next scan input, where only the launching flip-flop could be slowed, and its setup slack rarely allowed it. The first ECO run extracted the block in its own session, which wrote the routed wires back in another order. Thirteen M2 segments were then lost between the final DEF and the GDS, and sign-off's gds/wires check failed. The same database without the ECO passed it, and the ECO now reads the final report's extraction instead.

Sign-off
--------

``signoff run signoff/wcc_bank.toml -D work=build/s5_bank -j 3 --record`` (run ``wcc_bank_s5r``).

The run took 60 minutes at ``-j 3``, and its figures are now those of ``runs/signoff.csv``. It says SIGNOFF OPEN with 24 checks passed and slack, clocks and electrical open, each on its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``bank-route-3`` (``wcc_bank_s4r2``)
     - ``bank-route-4`` (``wcc_bank_s5r``)
   * - Setup at SS
     - -77.2 ps, 1,528 endpoints
     - -23.9 ps, 5 endpoints (tag SRAM read into the mask SRAM address)
   * - Hold at FF, TT and SS
     - -46.4 ps (1,131), -36.4 ps (235), -24.3 ps (30)
     - -49.2 ps (394), -38.9 ps (61), -25.5 ps (5)
   * - Slew and capacitance at SS
     - 322 pins (worst 0.92 ns), 1 pin
     - 193 pins (worst 1.20 ns at ``_47898_/B2``), 1 pin (24.4 fF against 23.0 fF)
   * - Clock pin slew at TT
     - 146.2 ps on 5 pins
     - 138.0 ps on 5 of 10,242 pins, against 60 ps
   * - Static IR drop, VDD and VSS
     - 0.53%, 0.75%
     - 0.45%, 0.70%
   * - Power in the workload
     - 44.4 mW
     - 44.3 mW
   * - Grid, routing, LVS, DRC, equivalence, gate-level simulation
     - pass
     - pass

The worst hold misses are scan hops from a slot byte's data register or a response entry into the eviction registers' scan inputs, between leaf nets of the tree. The flow repairs hold without a margin after the tree, because before the reorder a margin of 5 ps ran into the repair's buffer limit. With 1,890 hold buffers now, a margin can be afforded in the next run. The slews over the limit are on a few long routed nets whose drivers the flow's estimate at global route did not flag, and the 1.20 ns slew is nearly the same at every corner, as on a net that the wire's resistance dominates. Both need buffers on the routed block, which the routed repair stage cannot yet place without rerouting far more than the changed nets.

Own checks on the final database: floorplan, SLVT share (7.6%) and scan shift pass. The cell count (45,508) still exceeds the own ceiling of 44,000.
