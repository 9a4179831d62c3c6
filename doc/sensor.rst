Power-fail sensor integration
=============================

The power-fail sensor is the analog team's black box ``power_fail_sensor``, placed once as ``u_sensor`` at the east end of ``wcc_top``. Its ``clk`` comes from ``apb_clk``, its inputs ``en`` and ``trim[3:0]`` from the ``SENSOR_CTRL`` register, and its ``level[7:0]`` goes to ``SENSOR_LEVEL``. Its asynchronous ``warn`` passes a two-flop synchronizer (``u_flush.u_warn_sync``) and the halt register ``u_flush.halt``, which drives the router and the ``ctrl_halt`` input of every bank. It has its own supply, ``VDD_PFS``, at 0.7 V from its own bump.

This page holds each requirement of the specification on the sensor against its evidence. Every layout figure comes from run ``top-route-8``, which is the top on the retired 908 x 175 um outline after its first detailed pass (64,652 router violations), with the routed bank of ``bank-route-4``, and from that run's sign-off ``wcc_top_s8r1``. The timing figures of this page that sign-off does not list were read from the same database and parasitics, one corner a session, with the functional constraints and propagated clocks. The closed design on the 908 x 227 um outline has not been routed yet, so its figures come later.

Views
-----

The views are written by hand from the specification's figures and stand in ``macros/power_fail_sensor/``. The three Liberty files differ only in their operating conditions (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C), so the constraints derate the sensor's delays and setup checks by 10%, as they do the typical-only SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Requirement
     - View
     - Evidence
   * - 15 x 24 um black box
     - LEF ``SIZE 15.000 BY 24.000``, ``CLASS BLOCK``, M1 to M7 obstructed over the whole cell
     - Sign-off ``macros`` on ``wcc_top_s8r1``: ``lef/power_fail_sensor`` 0 differences from the LEF that the layout was made with
   * - Clocked by the APB clock
     - Liberty ``clk`` with ``clock : true``, every arc related to it. The RTL connects it to ``apb_clk``
     - The sensor's paths are timed on ``apb_clk`` at every corner (Register paths below)
   * - 200 ps setup, 80 ps hold
     - ``setup_rising`` 200 ps and ``hold_rising`` 80 ps on ``en`` and ``trim``, flat tables, at SS, TT and FF
     - Sign-off's hold report at FF shows ``library hold time 0.0800`` at ``u_sensor``
   * - Outputs valid 1.2 ns after the clock
     - ``rising_edge`` arcs of 1,200 ps from ``clk`` to ``level``, at SS, TT and FF. The Verilog model updates ``level`` 1.2 ns after the edge
     - Sign-off ``macros``: ``liberty/power_fail_sensor`` and ``model/power_fail_sensor`` 0 differences from the LEF
   * - Asynchronous warning
     - ``warn`` is an output with no arc. The Verilog model drives it from ``wcc_bench_pkg::sensor_warn``
     - Sign-off ``crossings`` lists ``u_sensor.warn`` as an input to a two-flop synchronizer
   * - Pins at the sensor's west edge
     - Every signal pin is an M4 bar 0.24 um long on the 0.384 um pitch of the M4 tracks. ``VDD_PFS`` is five M8 bars under the bump and ``VSS`` one M8 bar under a ``VSS`` strap
     - Pin access and routing reached all 15 signal pins (``check-sensor``). Sign-off ``macros``: ``supply/power_fail_sensor`` 0 faults

Placement and keep-out
----------------------

The sensor is placed in R0 in the middle of the 30 um east end, on the 0.048 um grid of the M4 tracks, at (885.504, 93.168) um in ``top-route-8``. Its bump is a 16 um M9 pad centered at (893.004, 109.168) um, over the sensor. ``flow/wcc_top/keepouts.tcl`` gives it a 4 um halo with a placement blockage and routing blockages on M1 to M7, except a corridor on M4 and M5 to the signal pins.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Requirement
     - Evidence
     - Run
   * - No cell in the 4 um halo
     - ``check-floorplan-db``, item sensor keep-out: passed
     - ``top-route-8``
   * - No wiring below M8 over the sensor or in its halo, except its own pins' nets
     - ``check-sensor`` passes: 15 signal nets reach the sensor's pins, and among 67,137 routed nets none other enters the halo below M8 and none of the 15 runs over the sensor beyond its pin. No supply shape lies below M8 in the halo
     - ``top-route-8``
   * - The check is seen to fail
     - ``check-sensor`` failed on six doctored copies of the placed top (a net across the sensor on M5, a sensor net 5 um into the cell, a ``VDD`` strap on M7 in the halo, a ``VDD`` strap on M8 over the ``VDD_PFS`` bars, a tap's ``VDD`` on ``VDD_PFS``) and on a copy of the routed top with a foreign router patch 2 um from the sensor. Each case and its output is listed in the run record Own checks, section Seen to fail
     - ``top-route-8`` and the placed top of commit 552e603

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Requirement
     - Evidence
     - Run
   * - ``VDD_PFS`` from its own bump only
     - ``check-sensor``: ``VDD_PFS`` connects the sensor's pin and one M9 bump and nothing else, in 8,626 shapes on M8, V8 and M9. Sign-off ``grid``: ``fed/VDD_PFS`` has a way in, ``connected/VDD_PFS`` has no shape cut off
     - ``top-route-8``, ``wcc_top_s8r1``
   * - Kept apart from the core grid
     - ``check-sensor``: no other net touches a ``VDD_PFS`` shape on its layers. Sign-off LVS traced the layout with no open, but found 1,994 shorts from the first pass's violations (``VDD`` to ``VSS`` among them) and names only the first five, so LVS alone does not clear ``VDD_PFS`` on this run
     - ``top-route-8``, ``wcc_top_s8r1_lvs``
   * - Static drop within 2% at 1.5 mA
     - Sign-off ``ir`` with 1.05 mW at 0.7 V for the sensor: 0.0021% (0.015 mV) at ``u_sensor``, fed from the one M9 pad
     - ``wcc_top_s8r1``

Warning path
------------

The warning reaches the router and the banks through the stages below. The specification counts the edges from the warning's rise: every request accepted at the fourth rising edge of ``clk`` or later is answered ``HALTED``, and no bank issues a request later than the fifth.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Bound or setup slack at SS
     - Hold slack at FF
     - Source
   * - ``u_sensor/warn`` to the first flop's ``D``, bounded by ``set_max_delay`` 1,176 ps
     - +468.5 ps (arrival 686.2 ps)
     - none, a false path for hold
     - Sign-off ``slack`` of ``wcc_top_s8r1``
   * - First flop to second flop
     - +1,010.8 ps
     - +27.1 ps
     - ``top-route-8``
   * - Second flop to the flush sequencer's registers (``u_flush.halt``, ``u_flush.cmd_halt`` and the latch)
     - +875.0 ps
     - +22.0 ps, the worst of its loads a scan hop
     - ``top-route-8``
   * - ``u_flush.halt`` to ``u_bank0/ctrl_halt``
     - +762.8 ps
     - +98.8 ps
     - ``top-route-8``
   * - ``u_flush.halt`` to ``u_bank1/ctrl_halt``
     - +479.6 ps
     - +349.6 ps
     - ``top-route-8``
   * - ``u_flush.halt`` to ``u_bank2/ctrl_halt``
     - +255.0 ps
     - +547.5 ps
     - ``top-route-8``
   * - ``u_flush.halt`` to ``u_bank3/ctrl_halt``
     - +226.8 ps
     - +547.1 ps
     - ``top-route-8``

Note that the wire from ``warn`` is timed, although the pin has no arc in the sensor's views. OpenSTA takes the ``set_max_delay -from`` on the pin as a startpoint with an arrival of 0 and no clock, after warning that the pin is not one (STA-1554), and sign-off, flat timing and OpenROAD's own sessions all time it that way. In ``top-route-8`` the synchronizer stood in the west strip, so the wire crossed the die through three ``BUFx16f`` repeaters and the synchronizer's reset gate, 971 um in all. It met its bound, but the asynchronous net was as long as the die.

You run ``make check-warn-wire`` (or ``make checks CHECK_LEVEL=top``) to hold the routed top to both halves of the rule. It times every path from ``u_sensor/warn`` at the slow corner on the level's extracted parasitics under the functional constraints, and fails unless each is bounded by the constraints' ``set_max_delay`` and meets it, with the first flop's library setup time taken from its data slew. It also fails unless the first flop (``u_flush.u_warn_sync.meta``) has its ``D`` pin within 30 um (Manhattan) of the ``warn`` pin, which reaches the east end's rows on every side of the halo. On ``top-route-8`` it fails, with the flop 895.5 um away. The placement now locks the synchronizer in the first rows north of the halo (``flow/wcc_top/anchors.tcl``). No routed database has it there yet.

The testbench's run ``warn`` checks the halt at the ports, as the Testbench page describes (Power-fail warning). It raises the warning 0.3 of a cycle after every edge from the first accept of a burst of 24 writes until the whole burst has answered before the warning (offsets 0 to 48), each offset once on each phase of the banks' two-cycle rhythm. Every request accepted from the fourth edge on must answer ``HALTED``, as must every request that cannot reach its bank's issue by the fifth edge. A last case raises the warning while the router holds a request and the host takes no responses. The run passes on the RTL. Sign-off's gate simulation of ``wcc_top_s8r1`` ran an earlier form of it, with the warning in the first 14 cycles of a burst only, and passed on the synthesized and the final netlist without delays.

Register paths
--------------

The sensor's control inputs come from ``u_apb_regs.sensor_en`` and ``sensor_trim``, and its level goes to ``u_apb_regs.level``, all in the west strip. The sensor's clock pin is at the end of the ``apb_clk`` trunk across the die, 442.0 ps after the pin at FF against 70.6 ps at those registers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``SENSOR_CTRL`` registers to ``en`` and ``trim``
     - +9,190.5 ps
     - +112.9 ps
     - +9,386.5 ps
     - -23.8 ps (``trim[3]``), -13.4 ps (``trim[1]``)
   * - ``level`` to ``SENSOR_LEVEL``
     - +7,375.1 ps
     - +1,892.8 ps
     - +7,632.7 ps
     - +1,700.0 ps

Both hold misses also stand in sign-off's hold report of ``wcc_top_s8r1`` at FF. That route's hold repair ran on placement estimates, and the repair on the global route's parasitics of ``top-route-9`` met hold there with +5.0 ps, but that database has no detailed route.

Open
----

- Every figure above is from the retired outline and a route with 64,652 violations. The sign-off run of the closed design on the 908 x 227 um outline will replace them.
- ``check-warn-wire`` fails on the only routed top. Its pass rests on the synchronizer's new place, seen so far only on a copy of ``top-route-8`` with the first flop moved beside the sensor and its old wires kept (18.4 um, ``CHECK PASS warn-wire``).
- Hold into ``trim[3]`` and ``trim[1]`` misses by up to 23.8 ps at FF.
- LVS does not clear ``VDD_PFS`` until the top's route is free of shorts.
- The netlists have run only the earlier form of the ``warn`` run, with the warning in the first 14 cycles of a burst.
