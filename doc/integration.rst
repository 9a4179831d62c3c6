Integration notes
=================

The WCC is delivered as one hard block, ``wcc_top``, with its four bank partitions and its power-fail sensor inside. You place it between the host-link controller to the north and the media channel controllers to the south.

Views
-----

The hand-off views are written from the routed levels into ``build/handoff/``. The levels are not routed yet, so only the sensor views and the constraints exist today.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``wcc_top.gds``
   * - Abstract
     - ``wcc_top.lef``
   * - Timing models
     - ``wcc_top_SS.lib``, ``wcc_top_TT.lib``, ``wcc_top_FF.lib``
   * - Netlist
     - ``wcc_top.v`` (flat, with the bank partitions as separate modules)
   * - Parasitics
     - ``wcc_top_SS.spef``, ``wcc_top_FF.spef``
   * - Constraints
     - ``wcc_top_func.sdc``, ``wcc_top_shift.sdc``
   * - Sensor views
     - ``power_fail_sensor.lef``, ``power_fail_sensor_SS.lib``, ``power_fail_sensor_TT.lib``, ``power_fail_sensor_FF.lib``, ``power_fail_sensor.v``
   * - Partition budgets
     - ``wcc_bank_budgets.sdc``

The timing models are written one corner per session from an SDC without a driving cell on the clock port, so the fast model carries the fast clock-to-output.

Placement and pins
------------------

The block is a strip of about 694 x 175 um. The host pins are centered on the north edge and the media pins on the south edge, both on M5 and M7, so your neighbors' pin spans should be centered on the same axis. The APB and scan pins are on the west edge. The block routes signals up to M7. M8 and M9 carry its power grid, and the block expects core bumps on M9 as 16 um pads on a pitch of about 50 um, alternately ``VDD`` and ``VSS``.

The power-fail sensor needs its own bump over the east end for ``VDD_PFS`` (0.7 V, 1.5 mA). That bump must not be joined to the core grid. Keep other wiring below M8 away from the sensor, which the block already does inside its outline.

Clocks and resets
-----------------

Drive ``clk`` at 850 MHz and ``apb_clk`` at 100 MHz from unrelated sources. The two are asynchronous, and every path between them is bounded by ``set_max_delay`` in the block's constraints.

Both resets may be asserted asynchronously at any time and must be released synchronously to nothing in particular, since the block synchronizes them. Hold ``rst_n`` low for at least 40 ns and ``apb_rst_n`` for at least 30 ns. Flush the cache through ``CTRL.FLUSH`` before you reset the core, because a core reset discards every held line.

After ``rst_n`` rises, the block clears its tag rows and wear counts and raises ``host_req_ready`` within 300 cycles.

Power failure
-------------

The sensor's warning halts intake within five core cycles and starts a flush of every held line to the media. The media channel controllers must keep accepting writes until ``STATUS.FLUSH_DONE`` is 1. The flush does not depend on the host taking responses. Software resumes intake with ``CTRL.RESUME`` once the warning has gone.

Test
----

In ``shift`` mode, hold ``scan_mode`` and ``scan_en`` at 1 and shift at up to 100 MHz. There are 22 chains, four in each bank and six at the top, with their ports ``scan_in[21:0]`` and ``scan_out[21:0]`` on the west edge. Chain 21 is clocked by ``apb_clk`` and the others by ``clk``. In functional mode tie ``scan_mode`` and ``scan_en`` to 0. The scan outputs are then held at 0 and carry no timing path.
