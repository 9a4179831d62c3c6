Bank routing 9
==============

Rounds 3 and 4 of the bank's routed ECO (``6_eco3`` and ``6_eco4`` in ``build/s10_bank``), each on the routed database of the round before and with the parasitics of that round's sign-off run. They run as ``make bank-eco-repair``, ``make bank-eco-route`` and ``make bank-eco-final`` with ``BANK_ECO=3`` or ``4``, ``BANK_ECO_SPEF`` naming the sign-off run's parasitics folder, and the settings ``BANK_ECO_REPAIR_3``, ``BANK_ECO_REPAIR_4`` and ``BANK_ECO_ROUTE_2`` in ``flow/bank.mk``. The route steps ran on 7 threads.

Cause of round 2's hold misses
------------------------------

Sign-off on round 2 (run ``wcc_bank_s11_eco2``) read hold -29.7 ps at FF on 47 endpoints, where round 2's repair had read +3.1 ps. The misses are the scan hop into ``merge_row[3]``, the write data of the fourth data SRAM (``g_quarter[3].u_data``, ``wd_in``), ``merge_line`` and ``tag_addr``. Every one of them is captured under ``clkbuf_3_6__f_clk_regs``, the net that round 2 gave the tag SRAM's clock pin. The paths were timed on round 0 with the parasitics of ``wcc_bank_s9r`` and on round 2 with those of ``wcc_bank_s11_eco2`` (probe script ``clk.tcl``, full clock paths at FF):

.. list-table::
   :header-rows: 1

   * - At FF
     - Round 0
     - Round 2
   * - Load of ``clkbuf_3_6__f_clk_regs``
     - 55.3 fF, 12 pins
     - 85.6 fF, 13 pins
   * - Delay of ``clkbuf_leaf_7_clk_regs`` (clocks ``g_quarter[3].u_data``)
     - 52.8 ps
     - 64.8 ps
   * - Delay of ``clkbuf_leaf_77_clk_regs`` (clocks ``merge_row[3]``)
     - 39.1 ps
     - 77.1 ps
   * - Hold into ``g_quarter[3].u_data.u_macro/wd_in[10]``
     - +20.8 ps
     - -25.4 ps
   * - Hold into ``merge_row[3]$_DFF_P_/SI``
     - +9.5 ps
     - -29.3 ps

As routed, the parent net carries 30 fF more, and the wire to the leaves under it is slower, so those leaves' registers and SRAMs are clocked 12 to 38 ps later. Round 2's repair left the two nets of the moved pin out of the sign-off parasitics and priced them on their global routes, so it did not see this. The hold buffers that it added hold by about the figure it gave them once the later clock is taken off (the ``merge_row[3]`` hop, with ``hold11179`` from round 2, is about +9 ps without the 38 ps).

Round 3
-------

Round 3 reads the parasitics of ``wcc_bank_s11_eco2``, in which the clock nets are as routed, and moves no clock pin. Setup margin 5 ps, threshold voltage swaps and then sizing; hold margin 8 ps at every corner; slew repair on the nets that miss only (``BANK_ECO_REPAIR_3``).

.. list-table::
   :header-rows: 1

   * - Step (repair's estimate)
     - Setup at SS
     - Hold at FF / SS / TT
     - Misses
   * - before
     - -6.8 ps
     - -29.3 / -1.4 / -20.1 ps
     - 1 setup, 48 hold, 6 slew pins on 4 nets
   * - slew repair
     - -6.8 ps
     - unchanged
     - 0 slew (4 buffers)
   * - threshold voltage swaps
     - -8.9 ps
     - unchanged
     -
   * - sizing
     - +6.9 ps
     - unchanged
     - 0 setup
   * - hold repair
     - +6.9 ps
     - +8.0 / +17.5 / +12.6 ps
     - 300 hold buffers for the 487 endpoints within the margin

The round changed 1,009 nets and moved, sized or added 498 cells. The route's first pass left 813 violations after 12.6 minutes, and the eighth pass reached 0 after 36.9 minutes (peak 15.2 GB).

Sign-off on round 3 (run ``wcc_bank_s12_eco3``, ``signoff run signoff/wcc_bank.toml -D work=build/s10_bank``) reads:

- setup -3.97 ps at SS on 1 endpoint, ``u_tag.u_macro/rd_out[64]`` into ``u_mask.u_macro/addr_in[1]``, the tag compare again;
- hold met at every corner, +5.4 ps the worst;
- slew over the limit on 2 pins at SS, ``_43542_/A2`` at 0.329 ns and ``place8218/A`` at 0.320 ns, against 0.32 ns;
- DRC, LVS, routing, the mutants, IR, gate simulation and every other class pass. The record fails because the run's figures differ from the recorded ones (cell area 7,807.4 against 7,624.5 um2, setup slack), and the run was not made with ``--record``.

The flow's own extraction of the same database (``6_eco3_check``) gives the same setup miss (-4.0 ps) and the same two slew pins.

The tag compare path
~~~~~~~~~~~~~~~~~~~~

On the sign-off parasitics the path starts at the tag SRAM's clock pin at 393.0 ps, 54.6 ps of it on the wire from ``clkbuf_3_6__f_clk_regs`` to the pin, where the clock's slew is 127 ps. The SRAM's clock to ``rd_out[64]`` takes 239.8 ps. Eighteen SLVT gates of the compare and the address select follow, and the path ends in a repeater chain (``rebuffer10632``, ``wire12551``, ``wire12550``) with 61.9 ps of wire between the last gate and the mask SRAM's pin. The mask SRAM is clocked at 1,535.7 ps (one period later) from ``clkbuf_leaf_92_clk_regs``. The repair had priced the path at +6.9 ps after sizing; the resized cells' nets routed longer than their global routes and took 10.9 ps of it.

Round 4
-------

On the parasitics of ``wcc_bank_s12_eco3``, a first repair with a setup margin of 12 ps reached +1.9 ps on the path after threshold voltage swaps, and sizing then took it back to -3.2 ps, so that repair was not routed (log ``6_eco4a_repair.log``). Round 4 therefore repairs setup by threshold voltage swaps only. The kit draws a cell's threshold voltage flavours alike, so a swap keeps every wire and the swapped path keeps its sign-off parasitics. Hold is met at every corner, and the hold margin is 3 ps, so that no buffer is added where none is needed. The two slew nets are repaired as before (``BANK_ECO_REPAIR_4``).

Round 4 (run ``bank-route-10``) changed 6 nets: the slew repair put 4 buffers on the 2 nets that missed, and the swaps took the tag compare to +1.9 ps on the estimate. The route's fourth pass reached 0 violations after 12.4 minutes. Sign-off on round 4 (run ``wcc_bank_s12_eco4``) reads:

- setup +1.7 ps at SS (the tag compare into ``u_mask.u_macro/addr_in[1]``), hold met at every corner (+5.4 ps at FF): every item of the slack class passes, and the class fails only on its pending row, which is removed;
- slew over the limit on 3 pins at SS, 0.335 ns at ``_43542_/A2``, 0.327 ns at ``_60209_/B`` and ``_59412_/A1``, all three loads of ``net14408``. That net runs 113 um from its ``BUFx16f`` driver (``wire14133``) at (148.5, 126.9) um to its loads at about (36, 107) and (63, 115) um with 34.9 fF of wire. The repair's first pass met the limit on the net's global route estimate and so never reached the passes with a wire length limit;
- DRC, LVS, routing, the mutants and every other class pass; the record fails on the moved figures, as for round 3.

Round 5
-------

Round 5 (``BANK_ECO_REPAIR_5``) reads the parasitics of ``wcc_bank_s12_eco4`` and buffers the nets that miss at a wire length of 40 um from the first pass (``ECO_SLEW_LENGTH_FROM=1`` in ``routed_eco.tcl``), with a slew margin of 20%. It split ``net14408`` with 3 buffers; the swaps took the tag compare to +3.2 ps on the estimate, and no hold buffer was needed.
The route's second pass reached 0 violations after 13.1 minutes (run ``bank-route-11``), and the flow's extraction reads setup +1.6 ps, hold +3.7 ps at FF and no slew or capacitance miss.

Sign-off on round 5 (run ``wcc_bank_s12_eco5``, ``signoff run signoff/wcc_bank.toml -D work=build/s10_bank --record``, signoff 1.6d) says ``SIGNOFF PASS wcc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Its figures, now in ``runs/signoff.csv``:

.. code-block:: text

   setup_slack_ns=0.001623 hold_slack_ns=0.004159 cell_area_um2=7808.7 wire_length_um=6.4059e+05
   power_mw=44.475 die_area_um2=30042 core_area_um2=29669 synth_cells=38558 period_ns=1.176

Every class passed, among them slack (36 of 36 items), electrical (13 of 13), DRC, LVS, routing, the mutants, IR, gate simulation and coverage. The setup margin is 1.6 ps, on the tag compare into the mask SRAM's address.

Route threads
-------------

Round 2's repair and route ran on 6 threads, and its route took six attempts, the last two resumed from the database of the one before with the wires of the violations' nets taken up (``BANK_ECO_ROUTE_INPUT``, ``BANK_ECO_ROUTE_RIPUP``, run record Bank routing 8). Rounds 3 to 5 routed on 7 threads in one attempt each.
