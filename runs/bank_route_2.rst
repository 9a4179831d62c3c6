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
