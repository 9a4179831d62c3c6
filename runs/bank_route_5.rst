Bank routing 5
==============

The routed repair stage (``make bank-repair``) ran once more on the route stage's own database of ``bank-route-4`` (``5_3_fillcell.odb``, copied into ``build/s7_bank_eco``) with the parasitics of the sign-off run ``wcc_bank_s5r`` (``BANK_REPAIR_SPEF``). The script is that of commit f2fd0e4 without its port buffer step: the repair is unchanged, and in place of holding the untouched nets as fixed wires it takes up every signal wire and routes the whole block again in detail from its guides, the unchanged nets on the route stage's guides and the changed ones on those of the incremental global route. Run ``bank-route-5`` ran on 8 threads.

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
     - 49,968 cells without fill
   * - after the repair, same parasitics
     - +10.4 ps
     - +5.0 ps (+14.5 ps at SS)
     - 89
     - 1,039 cells new, resized or moved, 2,208 nets changed, 50,964 cells
   * - after the detailed route, the flow's extraction
     - -432.6 ps, 2,792 endpoints, TNS -346,709 ps
     - -47.3 ps, 100 endpoints (-0.9 ps at SS)
     - 160
     - 45,062 wires taken up, 0 violations after 105.6 minutes, 24.3 GB at peak

The detailed route itself now converges: every signal wire was taken up, and the block routed clean in one pass of the stage, where holding the untouched nets left 120 to 158 violations (Bank routing 4). The sum of the signal nets' capacitance barely moved (122.4 pF in sign-off's parasitics of the old wires, 122.9 pF after), and no net that both extractions hold grew by more than 21 fF.

The timing did not survive the route. The worst path runs from ``merge_line[395]`` to ``write_line[61]`` through ``wire13108``, a ``BUFx2_ASAP7_75t_SL`` that this run's slew repair (``repair_design``) inserted at (122.1, 63.2) um. It drives a net of 64.6 fF to ``_41700_`` at (44.9, 111.0) um, about 125 um away, and the gate after it takes 537.5 ps. The repair reads sign-off's parasitics for the nets that already exist, but it prices every net it creates with no wire at all (EST-0027, wire load models), so it took a weak buffer on a long wire as a fix. The setup and hold figures after the repair are therefore not to be trusted for any net that the repair made.

The stage ended with a Tcl error after it had written ``5_route.odb`` and ``5_4_repair.spef``, because its script was edited while it ran. Its database is not used: the bank's recorded figures stay those of ``wcc_bank_s5r`` (Bank routing 4).

Trial of the next repair
------------------------

The script was then changed so that the repair makes no long net that it cannot price: slew and capacitance repair runs on wires estimated from placement, setup repair on sign-off's parasitics may only resize cells and swap pins, and hold repair keeps its buffers, which stand beside their loads. It also puts a ``BUFx4_ASAP7_75t_L`` at each of the four scan output pins. A trial of the repair alone (``REPAIR_TRIAL=1``, nothing written, ``build/s7_bank_trial``) on the same database gave:

- Slew repair on placement estimates found nothing to repair: the estimates do not show the 218 slew misses of the routed wires, and 207 remained.
- Setup repair resized 49 cells and swapped pins on 96, and setup went from -59.6 ps to -46.8 ps over 54 endpoints. The threshold voltage swap did not run (the repair's move list names only sizing and pin swaps), so that part is left to the threshold voltage ECO after routing, which took the same layout from -59.6 ps to -23.9 ps in ``bank-route-4``.
- Hold repair inserted 966 buffers and ended at +5.0 ps at FF and +12.9 ps at SS.

This version has not been routed, because the top's detailed route held the memory that a second route of the bank needs.

What is open
------------

- The repair has to price the nets it makes. The trial above makes no long net, but it fixes no slew miss either: the slew misses of the routed wires need buffers that are priced on those wires, for example from an incremental global route of the edited block.
- ``scan_out[0]`` to ``scan_out[3]`` are driven straight from the last flip-flop of each chain, which sign-off's electrical check fails (a port with no buffer). The routed repair script now buffers such ports before it repairs (``flow/scripts/port_buffers.tcl``), but no routed run has that change yet.
