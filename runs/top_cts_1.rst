Top placement 5 and clock tree 1
================================

The top of commit 4181fa4 was placed again with 12 um channels, via stacks of two cut rows over the banks and both strip ends blocked, on the bank views of ``top-place-3`` (``build/s3_top3``). This is run ``top-place-5``. Its clock tree stage, run ``top-cts-1``, took several attempts, each of which found a fault in the hooks, and it ended in hold repair. Clocks are ideal in placement, and the SRAMs have a typical view only, so every figure is an estimate.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-place-4`` (10 um channels)
     - ``top-place-5`` (12 um channels)
   * - Die
     - 904 x 175 um
     - 908 x 175 um
   * - Synthesized cells (``signoff --only size``)
     - 42,904
     - 42,904
   * - Utilization with the macros
     - 87.0%
     - 86.6%, standard cells 31.2% of the area outside the macros
   * - Worst setup slack after placement and repair
     - -10.3 ps
     - 0.0 ps (no failing endpoint)
   * - Global placement overflow at its end
     - 19.4%
     - 19.7%
   * - Floorplan check
     - passed
     - passed (channels 12.000 um)

The 10 um channels left 6 um of rows between the 2 um halos beside the banks. In a placement with 10 um channels and otherwise as here (``build/s3_top2``), the west channel's north end was over 90% full (about 95 um2 of cells in each 17.1 um band of 103 um2), while its south half was at 10 to 30%, because the channel stage and the APB logic both crowd toward the APB pins.

Clock tree attempts
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stop
     - Cause and fix
   * - 1
     - ``[ERROR CTS-0056] Error when finding -clk_nets in DB``
     - The trunk hook now also gives the tree builder the 193 gated nets, and the bracketed names went in braced as a Tcl list. They now go in as one plain string.
   * - 2
     - DPL-0036 on 6 flip-flops of ``u_channel0.u_request`` at the north end of the 10 um west channel
     - The channel was full there. The channels are now 12 um (``top-place-5``).
   * - 3
     - the balance hook stopped on ``clone_2_clk_core_tap``
     - The tree builder clones a tap to drive a tree of its own for the clock gates below it. The hook now stops only on a clone that drives more clock pins directly than one cluster.
   * - 4, 5
     - the balance loop diverged (register mean above 1 ns after five rounds)
     - Every delay moved the register mean and the load on the shared trunk nets, so corrections overshot. The loop now corrects only the largest miss, by half, each round, and counts a zone tap's clones with it.
   * - 6
     - ``[ERROR RSZ-0060] Max buffer count reached`` in hold repair
     - open, see below

In attempt 6 the balance converged in 31 rounds. At the slow corner the top's registers arrive at 692.7 ps on average and the bank clock pins at 376 to 388 ps, against a target of 381 ps (the mean less the bank's insertion delay of 311.5 ps). At the fast corner the figures are 383.8 ps and 221 to 282 ps. The ``apb_clk`` trunk placed and legalized without trouble, with taps in the west strip (36 registers), the west channel (25) and the east end (the sensor).

After the balance, setup was -124.5 ps and hold -570.5 ps. Hold repair, allowed the kit's delay cells, inserted 12,766 cells over 11,053 failing endpoints and stopped at its buffer limit with -547.9 ps left at ``u_channel0.u_evict.q[591]/SI``. The tree's own report shows why: registers of the same channel stage arrive 665 ps apart.

::

    Clock core_clk
    1124.99 source latency u_channel0.u_evict.q[88]$_DFF_P_/CLK ^
    -460.33 target latency u_channel0.u_evict.q[6]$_DFF_P_/CLK ^

The tree stage was run again to write the balanced tree before repair (``4_1_balanced.odb``, on a floorplan with the later sensor LEF, whose placement came out the same, 0.0 ps), and the worst hold path was traced there:

::

    46.3  216.7 ^ clone_2_clk_west_channel_tap/Y (BUFx12f_ASAP7_75t_L)
   886.2 1102.9 ^ clone_1_u_channel0.u_evict.u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    64.7 1167.6 ^ u_channel0.u_evict.q[591]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The placer split the west channel stage: ``q[591]`` sits at x = 382.6 um, just inside the top region, while ``q[6]`` sits in the channel at x = 192.6 um. The tree builder then cloned the stage's clock gate for the distant group, and the clone drives its registers 190 um away with no tree below it (886 ps on one arc), as it does with a cloned tap. The fix is for the next pass: keep each channel stage inside its channel, or split its clock gate by zone in the trunk hook before the tree is built, so that every gated net that the builder is given lies in one zone. Among the registers of the top region, those that no clock gate drives arrive about 98 ps before the gated ones (596 ps against 694 ps), which the tree builder's level balancing did not remove.

Sensor pins
-----------

The pin access step before global routing still stops on the sensor (``[ERROR DRT-0073] No access point for u_sensor/level[0]``), although the sensor sits on the 0.048 um track grid and its LEF now leaves M4 open under the M5 pins. The LEF's M5 obstruction also covered the pins' surroundings, so a via's M5 enclosure could not fit. The LEF now leaves M5 open beside those pins as well. That change came after this floorplan and is not yet tested.

Trial global route
------------------

A global route of the ``top-place-5`` database without its tree, with M6 kept at 90% and the other layers' reserves as configured (``read_db``, ``flow/scripts/grt_layers.tcl``, then ``global_route -congestion_iterations 30`` on 4 threads), reported the sensor's missing access point and went on. It was still removing overflow after 18 of its 30 rip-up passes, about two hours in, and was stopped for the end of the session, so no overflow figure exists and M6 over the inner banks is still unjudged.
