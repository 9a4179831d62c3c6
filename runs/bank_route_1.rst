Bank routing 1
==============

The bank with clock gates (289 ``wcc_clock_gate`` instances, 38,564 cells at synthesis) was built with ``make bank-place``, ``bank-cts`` and ``bank-route`` in ``build/h3_bank_r3`` (``BANK_WORK``), to be followed by ``bank-final``, ``bank-views`` and ``signoff run signoff/wcc_bank.toml -D work=build/h3_bank_r3``. The RTL was the working copy with the clock gates, before it was committed. Earlier runs on the netlist without clock gates and on an older gated netlist decided the tree and routing settings.

Outline
-------

The gated netlist fills 48% of the 175.5 um block, so its own 53% width would be 159.3 um. A trial global route of that floorplan, with ten rerouting passes, overflowed 4,554 edges, against 1,559 for the same netlist at 175.5 um. Almost all of them were horizontal, over the mask SRAM and in the strip east of the tag SRAM, where the nets from the pocket of data quarter 3 run to the eviction slots in the south-east. The width therefore stays at 175.5 um.

Clock tree
----------

With the stock clustering (50 um, 10 sinks), the eviction slots near the south-east corner were clocked up to 358 ps against 243 ps for the rest, because their leaf buffers hung on 80 um wires from the last branch of the tree:

::

    12   52.3   19.2   27.2 1368.9 ^ clkbuf_6_9__f_clk/Y (BUFx24_ASAP7_75t_L)
              259.4   77.3 1446.2 ^ clkbuf_leaf_492_clk/A (BUFx24_ASAP7_75t_L)

Clusters of 20 sinks within 20 um brought the spread of that netlist to 241 to 289 ps. The gated tree then arrives at 270 to 350 ps (mean 302 ps, slow corner, placement parasitics), because the builder balances the 289 gated branches against the free registers only coarsely.

Hold repair after the tree is what limits the cell count. Nearly every scan hop starts below the 10 ps hold uncertainty, and the gated tree's skew adds to that.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Hold margin
     - Cells allowed
     - Endpoints
     - Cells added
   * - without gates, stock clusters
     - 15 ps
     - buffers
     - n/a
     - 10,178
   * - without gates, 20 um clusters
     - 15 ps
     - buffers
     - 7,314
     - 8,538
   * - without gates, 20 um clusters
     - 5 ps
     - buffers
     - 2,356
     - 2,517
   * - gated
     - 5 ps
     - buffers
     - 7,866
     - stopped at 9,455 (RSZ-0060)
   * - gated
     - 0
     - buffers and HB delay cells
     - 5,630
     - 4,330

Routing
-------

With 15% reserves on M2 and M4 the gated placement routed without overflow while it had no tree. With the tree in, the router needed 30 passes (25 minutes) and then dropped the double spacing of the root clock net itself:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

That run (``build/h3_bank_r``) reached zero overflow, but its hold repair at global routing legalized after every few buffers and had placed 37 of them in ten minutes against 958 endpoints, so it was stopped. The run recorded here (``build/h3_bank_r3``) takes the rule off all 586 clock nets before global routing, and repairs only slew and setup there (``HOLD_SLACK_MARGIN=-100`` for that stage).

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Global route, 14 passes, 399 s
     - 0 overflow, 704,404 um
   * - Usage M2, M3, M4, M5
     - 37.9%, 47.6%, 44.4%, 29.4%
   * - Slew repair
     - 380 buffers on 217 nets
   * - Setup after repair at global route
     - WNS -40.7 ps, TNS -105 ps, 4 endpoints (``g_quarter[2].u_data.u_macro/addr_in[1]``)

The four misses are the tag stage's choice of way driving the address of the data SRAMs in columns A and B, the path that the plan names as the bank's longest.

What was not run
----------------

Detailed routing was still running when this record was written. Its first pass, which is the longest, stood at 90% with 19,070 markers after 20 minutes on 8 threads and 19.7 GB. The final report, the GDS, the routed views, the picture and the whole sign-off run follow it in ``build/h3_bank_r3/after_final.sh``, into ``build/signoff/h3_bank``. The function checks were run alone on the same RTL (``--only lock,design,bench,coverage,mutants,size``, ``build/signoff/h3_bank_func``) and passed, with ``bench_write_ack_cycles=12``, ``bench_host_accepts_per_cycle=0.9597`` and 38,558 synthesized cells. No ECO was written, because the routed figures it would start from were not there in time.

Detailed routing
----------------

The first detailed route of this database stopped after 20 minutes of its first pass, with 19,070 violations at 90% and 19.7 GB in use, and left no log of its end. Started again with 8 threads from the global route, its first pass ended with 23,507 violations and its second with 9,438. It was still in its third pass when this record was written, so the bank has no routed database, GDS or sign-off run yet.


Outcome
-------

The detailed route was restarted once and stopped in its third pass with 9,393 violations, after about 90 minutes on 8 threads. The bank was placed again at a lower density and routed in run ``bank-route-2`` (Bank routing 2).
