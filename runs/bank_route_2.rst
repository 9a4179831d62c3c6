Bank routing 2
==============

The bank of commit 4181fa4 (38,558 cells at synthesis, signoff size) was built again from synthesis with ``make bank-place``, ``bank-cts`` and the flow's global route stage in ``build/s3_bank``. The only change from ``bank-route-1`` is the placement density, 0.42 in place of 0.56. The run is called ``bank-route-2`` below.

Cause
-----

The detailed route of ``bank-route-1`` started from 30,112 violations after its first pass and still had 9,438 after its second and 9,393 at 60% of its third, on 8 threads in about 90 minutes, so it was stopped. The violations were mostly end-of-line keep-out, shorts and spacing on M2 and M3, which points at local crowding rather than at a lack of tracks: global route had used 40.5% of the tracks with no overflow.

The placed picture showed why. The standard cells fill only 31% of the core outside the SRAMs (35% with the hold cells), but at a target density of 0.56 global placement packed them into the east half at that density and left the north-west quarter empty. The estimated routing demand (RUDY) over the packed half was at or above 100% in a wide band.

At 0.42 the cells spread over nearly all of the free core (``doc/images/bank_placed.png``), and the band of full demand narrows to one row of gcells along the line data's path from the SRAM pockets to the port edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bank-route-1`` (density 0.56)
     - ``bank-route-2`` (density 0.42)
   * - Worst setup slack after placement
     - -0.6 ps
     - -4.5 ps
   * - Hold cells after the tree
     - 4,330
     - 5,160 (6,035 endpoints below the hold margin)
   * - Worst setup slack after the tree and repair
     - not recorded
     - -0.9 ps (placement parasitics)
   * - Global route overflow
     - 0
     - 0
   * - Track usage M2, M3, M4, M5
     - 37.9%, 47.6%, 44.4%, 29.4%
     - 43.6%, 52.1%, 45.8%, 22.0%
   * - Worst setup slack after global route and repair
     - -40.7 ps
     - -30.9 ps (repair), -41.0 ps (flow report)

The failing endpoints after global route are again the address pins of the data SRAMs. The worst path runs from the tag SRAM's read data through the tag compare and the victim choice to the address of data quarter 1, SRAM to SRAM in one cycle. It has +56.7 ps with placement parasitics and -30.9 ps with the global route's, so it depends on how its long wires are routed.

Detailed route
--------------

The detailed route ran on 8 threads for 1 hour 54 minutes (23.8 GB at its peak) and stopped after its 64 passes with 3 violations. The count fell quickly once the cells were spread:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 64
   * - ``bank-route-1``
     - 30,112
     - 9,874
     - 9,393 at 60%, stopped
     -
     -
     -
     -
     -
   * - ``bank-route-2``
     - 23,944
     - 4,744
     - 3,598
     - 167
     - 44
     - 35
     - 8
     - 3

The three left are shorts on M4 at the east edge of the tag SRAM, where two nets (``_02819_`` and ``tag_row[87]``) meet the SRAM's obstruction and its ``VSS`` pin:

::

    violation type: Short
        srcs: net:_02819_ net:VSS
        bbox = (119.8450, 78.3360) - (119.8780, 78.3600) on Layer M4
    violation type: Short
        srcs: inst:u_tag.u_macro net:tag_row\[87\]
        bbox = (119.9410, 55.8720) - (119.9740, 55.8960) on Layer M4

Wire length is 644,900 um with 648,371 vias. The final stage then wrote the GDS (``make bank-final``), with the flow's own drop analysis left out, because it read the rows between the SRAM columns as unconnected (PSM-0069) although their rails reach the M5 straps through the usual via stacks. Sign-off's grid and ir checks judge the grid instead.

Sign-off
--------

The first whole sign-off run of the bank (``signoff run signoff/wcc_bank.toml -D work=build/s3_bank``, run ``wcc_bank_s3``) took 43 minutes on 4 jobs. Its verdict was SIGNOFF FAIL, most of it because the pending list still held rows for checks that now pass (gatesim, equiv, rtl, structure, crossings, placement, macros, antenna, power, drc, corners, parasitics), which the tool rejects. With the list cut down to what fails, the run was repeated with ``--record`` (run ``wcc_bank_s3r``, 34 minutes on 6 jobs), which wrote ``runs/signoff.csv``. Its verdict is SIGNOFF OPEN: 20 checks pass, antenna is not applicable to the kit, and grid, routing, ir, lvs, slack, clocks and electrical are open, each on the pending list. The DRC deck found no violation in the windows it ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -103.8 ps at SS (1,815 endpoints), +144 ps at TT, +252 ps at FF; hold -28.1 ps at SS, -37.0 ps at TT, -44.4 ps at FF (1,154 endpoints at FF, most of them scan inputs)
   * - electrical
     - slew over the limit on 215 pins at SS (worst 1.11 ns at ``u_slots.g_slot[2].g_byte[62].data[2]``), capacitance over on 2
   * - clocks
     - clock pin slew up to 142.4 ps at TT on 5 of 10,242 pins (limit 60 ps); skew 107.8 ps, port skew 55.8 ps, latency 364 ps at SS
   * - routing, lvs
     - the three M4 shorts at the tag SRAM, one of them a short from ``_02819_`` to ``VSS``
   * - grid, ir
     - the rows between the SRAM columns are cut off from VDD and VSS, so no drop was computed
   * - power
     - 44.4 mW in the workload, 30.2 mW of it in the SRAMs by their stated figures

The worst setup path runs from ``merge_word[2]`` through the response merge into ``u_response.rsp_data[257]``, with 294 ps on one OR3 input behind a 51.5 fF net. The worst hold misses are scan hops into the response entries.

Routed repair
-------------

``make bank-repair`` (``flow/scripts/routed_repair.tcl``) repairs on the routed block with extracted parasitics. On this block it found 94 slew and 2 capacitance violations and 1,750 failing setup endpoints, brought setup to +0.7 ps by its own estimate, and added 1,087 hold buffers. It then took up the wires of the 4,030 nets that those changes touched, but the detailed route read the guides of every net and started on the whole block, with 1.7 million violations at 60% of its first pass, so it was stopped. The routed database above is unchanged, and the stage does not work yet.

Own checks
----------

``make checks CHECK_LEVEL=bank BANK_CHECK_ODB=build/s3_bank/results/asap7/wcc_bank/base/6_final.odb`` ran on the routed bank.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - passed (utilization within 46 to 60%, pins, SRAM pin edges, layers M2 to M5, 4 chains)
   * - slvt
     - passed, 5.57% SLVT (2,718 of 48,759 logic cells), against 25%
   * - cells
     - failed, 48,759 logic cells against a ceiling of 44,000 (twice the planned 22,000); the six SRAMs are as planned
   * - scan-shift
     - passed, all four chains (2,560 and 2,561 flip-flops) shift through the routed netlist

The cell count grew from 38,558 at synthesis by the tree, 5,160 hold cells after the tree, and repair buffers. It stays a listed miss.

Supply grid
-----------

The grid check (``check_power_grid`` in sign-off) lists the M1 and M2 rails of the rows between the SRAM columns, at x = 19.3 to 27.2 um and 48 to 56 um, as cut off, together with the M3 and M4 pads of the via stacks on the M5 straps at x = 22.9, 28.3, 33.7, 39.1, 44.5 and 49.9 um, over the whole height. The same list comes from the floorplan database, before any cell is placed, so the fault lies in the grid script and not in routing. Every M5 strap, those at 22.89 um and 28.29 um included, is a pin of the block, and the rows between the SRAM columns do carry their V1 arrays and their stacks from M2 to M5, so the break has not been found by reading the shapes. The check caps its lists at 10,000 entries, so the full extent is not known.
