Bank routing 6
==============

The routed repair stage (``make bank-repair``) ran with the script that the trial of Bank routing 5 tested: slew and capacitance repair on placement estimates, setup repair by sizing, threshold voltage swaps and pin swaps only on sign-off's parasitics, hold repair with buffers beside their loads, and a ``BUFx4_ASAP7_75t_L`` at each scan output pin. It started from the route stage's own database of ``bank-route-4`` (``5_3_fillcell.odb``, copied into ``build/s9_bank``) with the parasitics of the sign-off run ``wcc_bank_s5r`` (``BANK_REPAIR_SPEF``), took up every signal wire and routed the whole block again from its guides on 8 threads. ``make bank-final`` and ``make bank-vt-eco`` followed, and ``make bank-views`` wrote its views into ``build/s9/views``. This is run ``bank-route-6``.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Slew misses
     - Note
   * - before, on sign-off's parasitics
     - -59.6 ps, 252 endpoints
     - -49.2 ps, 378 endpoints
     - 218
     - 49,968 cells
   * - after the repair, same parasitics
     - -46.8 ps, 54 endpoints
     - +5.0 ps (+12.9 ps at SS)
     - 207
     - 1,018 cells new, resized or moved, 2,258 nets changed, 50,938 cells
   * - after the detailed route, the flow's extraction
     - -93.7 ps, 427 endpoints, TNS -13,713 ps
     - -9.3 ps, 15 endpoints (+2.5 ps at SS)
     - 224
     - 45,157 wires taken up; 0 violations after 8 passes (23,038, 4,481, 3,050, 107, 22, 16, 16, 0), 91 minutes, 24.1 GB at peak
   * - after the threshold voltage ECO
     - -32.6 ps, 28 endpoints
     - -9.3 ps, 15 endpoints
     - 224
     - 906 cells to a faster flavour, SLVT 7.96% (3,697 of 46,442 cells)

The detailed route converged again in one stage. Setup lost 47 ps to the new wires, on the paths that the sizing had only just met, and the threshold voltage ECO won back 61 ps of it. Hold, which the old layout missed by 49.2 ps on 378 endpoints, is now within 12 ps on 23.

Sign-off
--------

The whole sign-off run ``wcc_bank_s9r`` passed 24 checks, the grid, static IR drop (0.70%), routing, DRC, LVS, gate simulation and RTL comparison among them, and says SIGNOFF FAIL on two checks that follow from the record, not from the layout:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed
    - pending/* fail nothing fails under the pending row wcc_bank:clocks: remove the row
   FAIL  record       17 of 18 items passed
    - hold_slack_ns fail -0.011633, recorded as -0.049178 (within 0.0235)
   OPEN  slack        setup/func/SS -0.032636 ns, merge_line[384] to write_line[378]; 28 of 21627 endpoints miss
                      hold/func/FF -0.011633 ns, u_response.g_entry[1].stored[248] to u_response.g_entry[0].stored[249]/SI; 23 miss
   OPEN  electrical   slew/func/SS 224 pins over; worst _47898_/B2 1.192 ns (at most 0.32)

The clock pins' slew now meets its limit (43.8 ps at TT against 60 ps, where ``bank-route-4`` had 138.0 ps on five pins), so its pending row was removed, and the scan outputs now have their port buffers. The figures were then recorded with ``--record`` on the slack, clock and electrical checks. Port registers lie within 37.1 ps of their clock's mean arrival, power is 44.4 mW in the workload, and the routed block holds 46,478 cells at 53.0% utilization.

What is open
------------

- Setup misses by 32.6 ps on 28 endpoints, the merge of ``merge_line`` into ``write_line``, the byte merge that the specification names among its known risks. The repair sizes cells on sign-off's parasitics but the new route moves those parasitics; a threshold voltage ECO with a finer margin, or a repair after the route on its own extraction, is the next step.
- Hold misses by 11.6 ps at FF on 23 scan hops.
- 224 pins miss their slew limit, on long routed nets that the placement estimates of the repair do not show. Their buffers need a price from the routed or globally routed wires.
