Top bank blockage trial
=======================

Trial global routes of the ``top-place-5`` placement (flow files of commit 84f6944) without its clock tree, on 4 threads, to find why M6 over the inner banks overflowed. Each read the placed database or its DEF with the same LEFs, set the layer reserves, and ran ``global_route -allow_congestion``.

Cause
-----

M6 is the only east-west layer over the banks. The router's resource report counted far fewer M6 track edges than M7 has, although both layers have a 0.064 um pitch. Taking the top's M6 via pads out changed little, while taking the banks out or only the bank's M5 obstruction out restored M6. The router takes a hard macro's M5 obstruction as a loss of about 45% of the M6 tracks above it.

.. list-table::
   :header-rows: 1

   * - Trial
     - M6 track edges
     - M7 track edges
   * - Bank's own LEF
     - 2,509,327
     - 4,315,680
   * - Without the top's M6 pads and vias
     - 2,525,344
     - 4,315,847
   * - Banks taken out
     - 4,329,754
     - 4,315,847
   * - Bank LEF without its M5 obstruction
     - 4,313,737
     - 4,315,680
   * - Same, with a routing blockage on M5 over each bank
     - 4,313,737
     - 4,315,680

Overflow
--------

With the configured reserves and two rip-up passes, the bank's own LEF left a total overflow of 569,030, over the inner banks only (M2 194,861, M4 251,096, M6 123,018), where the router had 3 tracks a gcell edge on M6. With only M6's 10% reserve and no rip-up pass, the first route overflowed by 556,275 with the bank's own LEF and by 36,023 with the LEF copy and the M5 blockages, of which 3,017 on M6.

Fix
---

The top reads a copy of the bank's LEF without the M5 obstruction and closes M5 over each bank with a routing blockage of the bank's obstruction box (``make top-bank-lef``, ``flow/wcc_top/bank_obstructions.tcl``). Sign-off reads the bank's own LEF and GDS. Destroying the obstruction box of the master inside the database left it in place, so the change has to be made in the LEF that the flow reads.
