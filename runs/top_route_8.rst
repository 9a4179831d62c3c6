Top routing 8
=============

This record follows the first detailed pass of the array (``top-route-14``, Top routing 7) with three changes to the top's flow, and the first run of the bank's stages of ``make signoff`` from an empty build folder. The session started with an empty build folder: every database, view and report of the runs before was gone, so the bank was built again from its committed files before the top could be placed.

The bank's stages from an empty build folder (run ``bank-chain-1``)
--------------------------------------------------------------------

The stages ``bank-synth`` to ``bank-eco-round2`` ran one after the other under their keys (``make <stage>`` in the order of ``make signoff``, flow of commit ac35436, with the document and pending list commit 6126918 landing during round 2):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``bank-synth``, ``bank-floorplan``, ``bank-place``, ``bank-cts``
     - 165, 105, 464 and 146 s
     - done
   * - ``bank-route``
     - 96.6 min, of which the detailed route 69.8 min on 8 threads, 24.6 GB at peak
     - 0 violations after 19 passes (22,603, 4,372, 3,276, 90, 16, ... 5, 10, 1, 0)
   * - ``bank-final``, ``bank-vt-eco``
     - 125 and 209 s
     - 1,255 swaps to faster cells and 10 to slower ones
   * - ``bank-eco-round2``
     - 96 min until it was stopped: the repair, a route of 27.4 min to its first pass, and 20 min of its first resume
     - repaired (below); the route left 2,464 violations after its first pass and 342 at 60% of the resume's pass, when it was stopped

The route differs from the recorded ``bank-route-6`` (23,038, 4,481, 3,050, 107, 22, 16, 16, 0 in 8 passes, 91 min) from its first pass, so the later rounds start from another block than the rounds recorded in Bank routing 9, as ``make signoff`` warns. Round 2's repair read the sign-off tool's extraction of this route: after its threshold voltage swaps setup read +12.8 ps and hold -70.3 ps at FF on 484 endpoints, and after its hold repair setup +11.6 ps and hold +3.0 ps at FF.

The chain was stopped after round 2, so that the top's first detailed pass below had the memory that it needs. Rounds 3 to 5, the bank's views and its sign-off were not run in this session.

The bank views that the top was placed on
-----------------------------------------

The top needs the bank's LEF and its timing views. The first attempt used ``make bank-views-placed``, whose views come from the bank's global placement (``3_3_place_gp``), before the placement's repair. On them the top's repair after placement started from -1,234.6 ps on 3,303 endpoints, at ``u_bank3/rst_n`` and the scan inputs: the bank's reset net is not yet buffered in that database, so the view's setup and hold arcs at its pins are not those of a built bank. That placement was stopped.

The top was then placed on views written from the chain's global route of the bank (``5_1_grt.odb`` with its tree and its repair, under the views constraints ``sdc/wcc_bank_views.sdc``, one corner a session with ``do-generate_abstract``, ``ABSTRACT_SOURCE`` a copy named ``5_views``). Their LEF is the same file as the placed views' LEF. Their slow view gives an insertion delay of 341.6 ps at the bank's clock pin, and the reset pin's setup and hold arcs 77.6 and 218.4 ps. These views are not those of a signed-off bank; the next top run is to be built on ``make bank-views`` of the chain's last round.

The changes
-----------

- ``staging_place.tcl`` centers the array's columns between the inner banks. The pitch is floored to the site, and the last column's registers end one register's width past its start, so the array of ``top-tall-8`` left 6.9 um beside bank 1's pin edge and 12.6 um beside bank 2's. Bank 1's pin edge held 4,288 markers of the first pass and bank 2's 30 (``top-route-14``). The spare width is now split: the array runs from x = 385.808 um to 507.0 um, at the same column pitch of 6.156 um.
- ``staging_place.tcl`` puts each line's clock gates and read select in one of four columns about the middle of its strip, in turn by line, in place of one column for all 64 lines. That column held 1,871 markers of the first pass.
- ``post_grt.tcl`` repairs on the global route in rounds (``TOP_GRT_REPAIR_ROUNDS``, 2). On ``top-tall-8`` the setup repair ended at -27.5 ps, and after the hold buffers' legalization and the new route the block read -206.7 ps, on a 45.7 fF net of a wire buffer toward ``host_req_ready``. The second round repairs on the route of the first.
- ``pre_grt.tcl`` legalizes its new cells with the global padding that the flow's global route stage checks after its antenna step (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), and legalizes every cell that is not locked if the check still fails. Without it, ``top-tall-9`` stopped at that check (DPL-0033) on a padding miss beside the warning synchronizer's second flop.

Placement and tree (run ``top-tall-9``)
---------------------------------------

``top-tall-9`` (``build/wt_top``, flow of this record's commit on the views above, 4 threads) placed the array as planned:

.. code-block:: text

   staging array: 7424 registers and 192 row controls in 384 rows of 64 strips, x 385.808 to 507.000 um, y from 51.030 um, column pitch 6.156 um
   Global placement finished at iteration 424 (1,063 s)

Cell area over the array after global placement, in 10 um bins (percent of the bin, x from 380 to 510 um, y from 50 to 150 um), is 30 to 46%, with one bin at 63% (x 440 um, y 140 um), against 20 to 30% north of the array; the target density is 32%. The array's held registers fill 21% of it.

.. list-table::
   :header-rows: 1

   * - Step
     - ``top-tall-8`` (views of ``bank-route-6``)
     - ``top-tall-9`` (views of the chain's bank global route)
   * - Setup after the repair after placement
     - 0.0 ps
     - -24.8 ps (442 endpoints, ``u_arbiter.host_rsp_data[451]``)
   * - Setup after the tree, before and after its repair
     - -98.9 and -21.8 ps
     - -99.1 and -21.9 ps (``u_bank3/rst_n``)
   * - Hold buffers of the tree's repair (endpoints)
     - 2,140 (1,419)
     - 4,398 (1,566)
   * - Global route, before the repair
     - setup -131.3 ps, hold -74.7 ps at FF
     - setup -275.3 ps (606 endpoints), hold -72.2 ps at FF, 682 slew misses
   * - Repair on the global route, round 1
     - setup -206.7 ps (88 endpoints), hold -9.9 ps at FF, 283 slew pins (its only round)
     - setup -71.0 ps (147 endpoints), hold -8.1 ps at FF and +0.5 ps at SS, 373 slew pins
   * - Repair on the global route, round 2
     - not run
     - setup -21.4 ps (40 endpoints, TNS -295 ps), hold +2.6 ps at FF and +2.3 ps at SS, 244 slew pins

Both rounds had to legalize every cell, since the new and resized cells alone found no room among the held ones (DPL-0036), and the global route after each has no overflow (17.8% of the resources used). The second round thus takes setup from -71.0 to -21.4 ps and hold at FF from -8.1 to +2.6 ps, where ``top-tall-8`` ended its one round at -206.7 and -9.9 ps. The stage took 66 minutes on 4 threads.

Routed globally again in a session of its own (probe script ``grt_probe.tcl``: the top's estimate, the flow's reserves, ``global_route``, ``estimate_parasitics -global_routing``), the database reads the same figures (setup -21.36 ps, hold +2.59 ps at FF, 40 endpoints). The ten worst endpoints are the arbiter's response data and mask registers ``u_arbiter.host_rsp_data[...]`` and ``host_rsp_mask[35]``, all from ``u_arbiter.skid_valid`` (-21.4 to -13.5 ps), which selects between the skid register and the incoming response for each of them; then responses from bank 1 into the same registers (-10.8 ps). The net from ``host_req_ready``'s channel credit, the worst path of ``top-tall-8``, is not among the twelve worst paths that the report lists.

These slacks rest on the bank's views from its global route and on the global route's parasitics; they are estimates, and the top is not yet routed on them.

First detailed pass (run ``top-route-16``)
------------------------------------------

The tree of ``top-tall-9`` was routed globally in a work folder of its own with the stage's pre-route hook and without the repair (``POST_GLOBAL_ROUTE_TCL`` an empty file; no overflow, 17.8% used), and its first detailed pass ran to its end (``make do-top-route-part ROUTE_PART_NUMBER=1``, 8 threads, 1 hour 50 minutes, 31.6 GB at peak), beside the top's global route stage and, for its first minutes, nothing else. It judges the placement changes; the repair's cells are not in it.

.. list-table::
   :header-rows: 1

   * - Markers
     - ``top-route-14`` (``top-tall-8``)
     - ``top-route-16`` (``top-tall-9``)
   * - Router's count after the pass
     - 33,479
     - 34,990
   * - In the report
     - 31,918
     - 32,846
   * - Within 0.1 um of bank 1's pin edge (x = 375.0 um)
     - 4,288
     - 4,095
   * - Within 0.1 um of bank 2's pin edge (x = 515.0 um)
     - 30 (5 um column)
     - 77
   * - In the array's former control column, x 450 to 455 um (y 50 to 160 um)
     - 1,871
     - 1,656 (1,320 and 1,277 in the two columns east of it)
   * - In the array, x 385 to 510 um, y 50 to 155 um
     - 15,940 (x 385 to 500 um)
     - 18,959: M2 8,350, M4 4,257, M3 3,879; end-of-line keepout 5,741, rechecks 4,014, shorts 3,369, spacing 3,305

Counted with a scratch script on the router's report (``edges.py``, which reads it with ``scripts/drc_zones.py``'s parser). The pass tracked ``top-route-14`` within 3 to 7% at every tenth of its tiles (10,432 at 30%, 19,397 at 50%, 24,272 at 80%).

Neither placement change lowered the count:

- With the lanes equal (10.8 um each), bank 1's pin edge keeps 4,095 markers and bank 2's 77. The lane's width is therefore not why bank 1's edge fails and bank 2's does not. What is left of the three differences named in Top routing 7 is the orientation (bank 1 is placed R0 and bank 2 MY), with the M5 track phase at each edge and the grid's nearest M5 pair (3.84 um from bank 1's edge, 4.24 um from bank 2's). The access points on the bank's pins were not read: the router's access point lists are nested vectors that neither the Tcl nor the Python interface of this OpenROAD unwraps (a probe on the floorplan with the standard cells taken out found 26,768 macro access points, every one planar, 17,190 of them with a via, and none missing).
- Spreading the row controls over four columns spread their markers over about 15 um of width but did not lower them.

The pass therefore does not warrant the second part. The changes stay in the flow, since they cost nothing in the count and the array's lanes are now equal by construction.

What is open
------------

- The top's first detailed pass ends with about 33,000 to 35,000 violations on every placement of the array so far. More than half lie in the array (M2 end-of-line and pin access, M3 and M4 spacing), and about 4,100 along bank 1's pin edge. Next: route the staging block alone on the array's placement, to separate the array's own routability from the rest of the region, then the array's rows per line (six now; the array reaches 30 to 46% cell area against 32% around it), and bank 1's pin access in the MY against the R0 orientation.
- Setup on the global route after two rounds: -21.4 ps on 40 endpoints behind ``u_arbiter.skid_valid``; on views of the bank's global route, not routed.
- The bank's chain from an empty build folder stopped in round 2's route; rounds 3 to 5, ``bank-views`` and the bank's sign-off are to run on it, and the top is then to be placed on those views.
