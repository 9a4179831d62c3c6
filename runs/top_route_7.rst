Top routing 7
=============

The first detailed passes on the 4:1 die (``top-tall-1`` at a target density of 0.45, ``top-route-10`` at 0.32 with a site of padding) left the same count, about 30,000 violations at 80% of the first pass's tiles, and most of them in the top region north of the staging SRAMs. Density was therefore not the cause. This record follows the cause to the staging buffer's rows and changes their placement and the global router's reserves on M2 and M3.

Cause
-----

The staging buffer holds 64 lines of 116 registers (42 address, 64 mask, 4 index and 6 link bits), and each line loads on its own gated clock and is read through a one-hot select. Placed freely, each bit's 64 registers gather at that bit's read select, so each line's registers spread over the whole region. On the placement of ``top-tall-3`` (``build/s11_top``, flow of commit d9cd38a) every line spans x 372 to 538 um and y 7 to 217 um, with a mean distance of 40 um in x and 45 um in y from the line's centre:

.. code-block:: text

   row  0 n=116 x  380.0.. 533.0 y    9.7.. 210.9 meandev  39.7  44.2
   row 31 n=116 x  372.7.. 535.7 y   11.6.. 205.7 meandev  40.4  45.6
   row 63 n=116 x  373.3.. 531.6 y   15.1.. 208.2 meandev  39.8  46.1

Each line's row clock, link clock and read select therefore run over the whole region, 128 clock trees and 64 select nets of about 1.3 mm each, on M4 and above for the trees with the doubled spacing of the clock rule. In the first pass of ``top-tall-1`` the nets with the most violations in the region are the power nets (3,880, mostly M3 spacing and M4 shorts at the grid's M2 to M5 via stacks) and then the staging lines' clock nets (``clknet_0_u_staging.g_row[49].row_clk`` 66, and so on):

.. code-block:: text

   zones [('region', 36019), ('chan0', 751), ('bank0', 679), ('chan3', 572), ('bank1', 421), ...]
   hot types [(('Lef58EolKeepOut', 'M2'), 1882), (('Short', 'M2'), 1738), (('Metal Spacing', 'M3'), 1325), ...]
   region by y [(0, 837), (20, 1548), (40, 4133), (60, 7368), (80, 7898), (100, 5800), (120, 2832), ...]

Fix
---

``flow/wcc_top/staging_place.tcl`` lays the lines out as an array before global placement and holds it there (FIRM); ``channel_pull.tcl`` releases it after global placement, and detailed placement legalizes it in place. Line r takes a strip of rows above the staging SRAMs, and bit b of every line takes the same column, so a line's clocks and select run along its strip and a bit's load and read select down its column. Each line's row clock gate, link clock gate and read select register stand in the middle of its strip. The array runs from 8 um east of bank 1 to 8 um west of bank 2 (``TOP_STAGING_LANE``), which keeps the inner banks' pin edges clear.

The global router also keeps 30% of M2 and 35% of M3 in reserve, in place of 15 and 25%, so that it lifts local wiring to M4 and M5, which were 23% and 11% used.

Runs
----

``top-tall-4`` (``build/s12_top``, commit 30b4e69) gave each line four rows of cells, 7,424 registers at a column pitch of 4.27 um from y = 51.0 um. The held registers alone filled 32% of the array, the placement's target density, so the read select had no room in it. Global placement's routability mode never reached its target (12 rounds of inflation), its overflow stayed at 7.7 to 8.0% from iteration 2,400, and it diverged at iteration 3,990:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

``top-tall-5`` (commit 4fb0e55) gave each line six rows of cells, so that the registers fill 21% of the array (x 383 to 507 um, y 51.0 to 154.7 um, column pitch 6.2 um). Global placement again stalled, at 10% overflow after 19 rounds of inflation, and was stopped. ``top-tall-6`` (commit 21b884c) placed at a target density of 0.36 without padding in global placement. It stalled at 12.5% and diverged at iteration 4,910 (GPL-0305). The database that it wrote on the error (``3_3_place_gp-failed.odb``) shows why density was not the cause: the movable cells fill at most 35% of any 20 um bin of the region, registers included, and 5 to 14% above the array, and in 4 um bins only 22 um2 of 4,108 um2 of movable cell area stands over a target of 0.36. In every one of these runs the routability mode's congestion estimate over the array started at 1.24 to 1.54 and stayed above 1.1 (1.04 to 1.05 on ``top-tall-2``), so it inflated the cells beside the array round after round, and the overflow that remained after it went back to its least congested round never fell again.

``top-tall-7`` and ``top-tall-7b`` (commit 8894ed9) run global placement without the routability mode, at 0.36 without padding and at 0.32 with a site of padding. Both converge, at iterations 418 and 427 (5% overflow), in about 6 minutes of global placement. ``top-tall-7b`` goes on, because it differs from ``top-tall-2`` only by the array and the placement mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
     - Setup after placement (ps)
     - Hold endpoints after the tree
     - Hold buffers
   * - ``top-tall-3`` (no array)
     - converged, 5% overflow
     - -12.1
     - 2,228
     - 5,096
   * - ``top-tall-7`` (array, 0.36)
     - converged at iteration 418
     - -695.0
     - not run
     - not run
   * - ``top-tall-7b`` (array, 0.32, padding 1)
     - converged at iteration 427
     - -692.4
     - 1,418
     - 3,975

The tree of ``top-tall-7b`` needs 22% fewer hold buffers. Its setup after the tree is -189.0 ps, against -0.6 ps on ``top-tall-3``.

The placement setup of both array runs is set by one net. The scan input ``scan_in[15]`` feeds bank 3's ``scan_in[3]`` through its port buffer ``input708``, and global placement left the buffer at the port on the west edge, 700 um from the bank. The slew repair after placement did not buffer that net (2.5 ns slew at the bank's pin, 147 fF on a ``BUFx2`` against 92 fF), although it reports the miss. On ``top-tall-3`` the buffer stood beside bank 3 and the repair split the port's own net into wire buffers. Why the repair leaves this net alone was not found. A trial repair in a session of its own was stopped by its time limit before it ended.

Global route reserves
---------------------

The reserves were measured on the tree of ``top-tall-3`` (no array), routed globally once with the flow of commit d9cd38a (M2 15%, M3 25%) and once with that of commit 8894ed9 (M2 30%, M3 35%). Both converge with no overflow, after 11 and 14 extra passes. The demand in the table is in track edges of the router's grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - demand, reserves 15 and 25%
     - 467,860
     - 595,658
     - 559,662
     - 229,553
     - 1,576,698
     - 37,817
   * - demand, reserves 30 and 35%
     - 406,582
     - 541,820
     - 591,946
     - 291,573
     - 1,607,519
     - 63,615

The larger reserves take 13% of the demand off M2 and 9% off M3, and M5 carries 27% more. The total wire grows by 1.3% (2,134,352 to 2,161,491 um). The repair on that route then started from setup -172.8 ps at SS and hold -84.9 ps at FF, and hold repair again stopped at its buffer budget (RSZ-0060) with one scan hop left at -88.7 ps (``u_media.media_wr_mask[9]``). The new and resized cells alone could not be legalized among the held ones (DPL-0036, as on the first attempt of this run), so the hook legalized every cell, as it now does in that case.

The first detailed pass on that route (run ``top-route-11``, ``make top-route-part1``, 8 threads) tracked ``top-route-10`` within 6%: 11,154 violations at 20% of the pass's tiles (11,894) and 11,478 at 30% (12,185). It was stopped there to free the memory for the array's pass. The reserves alone do not decide the route.

Global route of the array
-------------------------

The tree of ``top-tall-7b`` routes globally with the same reserves in 5.4 minutes (13.7 on ``top-tall-3``), with no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - demand, ``top-tall-3``
     - 406,582
     - 541,820
     - 591,946
     - 291,573
     - 1,607,519
     - 63,615
   * - demand, ``top-tall-7b`` (array)
     - 294,915
     - 451,380
     - 515,225
     - 333,599
     - 1,613,755
     - 102,228

The array takes 27% of the demand off M2, 17% off M3 and 13% off M4, and the total wire falls by 6% (2,161,491 to 2,030,411 um). On that route, before its repair, hold misses on 389 endpoints (1,026 on ``top-tall-3``), -76.1 ps at FF and -19.0 ps at SS. Setup is -365.8 ps at SS.

The repair on that route took setup to -99.4 ps at SS (83 endpoints) and hold to -12.2 ps at FF and +2.5 ps at SS (5 endpoints), with 347 slew misses left, and the block was routed again with no overflow (M2 15.4%, M3 19.7%, M7 2.7% used).

First detailed pass of the array
--------------------------------

The first part of the route (run ``top-route-12``, ``make top-route-part1`` on 8 threads) read:

.. list-table::
   :header-rows: 1

   * - Run
     - 20% of the tiles
     - 30% of the tiles
   * - ``top-route-10`` (no array, reserves 15 and 25%)
     - 11,894
     - 12,185
   * - ``top-route-11`` (no array, reserves 30 and 35%)
     - 11,154
     - 11,478
   * - ``top-route-12`` (array, reserves 30 and 35%)
     - 9,365
     - 9,729

The array and the reserves together take about 20% off the first pass, far from the few thousand at which a full route is worth starting. The pass was stopped at 30% at the end of the session, so no violation report was written and the places of the remaining violations on this placement are not known. The next step is the first part's full report on this placement, read by layer and place as in ``top-tall-1``.

The whole first pass
--------------------

The first part ran again on the same database to the end of its first pass (run ``top-route-13``, ``make top-route-part1``, 8 threads, flow of commit 8894ed9 with density 0.32 and padding 1 given on the command line). It repeated ``top-route-12`` exactly at 20% and 30% (9,365 and 9,729), then read 18,832 at 50% and 23,106 at 80% after 1 hour 1 minute, at 29 to 30 GB. With a bank route and a bank sign-off run beside it, the kernel's out-of-memory killer ended it there (30.4 GB resident), so again no report was written. The first pass of the top needs the machine to itself.

The scan input links
--------------------

The stock detailed placement stage sources the platform's layer resistance and capacitance (the average of M2 to M7) over the top's own estimate (``parasitics.tcl``, M4 to M6), and the repair after placement (``place_repair.tcl``) runs inside that stage. Slew repair in the stage before had sized the driver of each scan input link to banks 2 and 3 to a ``BUFx24`` on the top's estimate, on which 740 um of wire meets the slew limit, and left the wire whole. On the platform's estimate the same links read -692 ps. Timed on the placed database with the top's estimate, the worst setup is -63.7 ps.

``place_repair.tcl`` (commit bba0102) now sets the top's estimate again and gives every signal net of fewer than 10 pins (``TOP_LONG_NET_PINS``) that spans more than 400 um (``TOP_LONG_NET_LENGTH``) repeaters at that spacing. On the placed database of ``top-tall-7b`` it finds 5 such nets, splits the 4 scan links with 8 buffers, which bank evacuation moves off the banks, and the setup repair then finds no miss on the estimate. At 250 um it found 371 such nets and split 349 of them with 358 buffers, while only 10 nets of the placement, clock and scan enable trees among them, span more than 300 um.

The flow with the split (run ``top-tall-8``)
-------------------------------------------

``top-tall-8`` (``build/s14_top``, flow of commit d6114ed, which sets density 0.32 and a site of padding in the configuration and adds the split) ran from synthesis through global routing in 2 hours 4 minutes on 4 threads. Global placement repeats ``top-tall-7b`` (5,914 buffers from slew repair in 2,160 nets). Against ``top-tall-7b``:

.. list-table::
   :header-rows: 1

   * - Step
     - ``top-tall-7b``
     - ``top-tall-8``
   * - Setup after the repair after placement
     - -692.4 ps (platform's estimate)
     - 0.0 ps (top's estimate; 12 buffers in the 4 scan links)
   * - Setup after the tree, before and after its repair
     - -181.6 and -189.0 ps
     - -98.9 and -21.8 ps
   * - Hold buffers of the tree's repair (endpoints)
     - 3,975 (1,418)
     - 2,140 (1,419)
   * - Global route demand M2 / M3 / M4, overflow
     - 294,915 / 451,380 / 515,225, none
     - 311,894 / 458,885 / 521,070, none (after the repair)
   * - Repair on the global route, before
     - setup -365.8 ps, hold -76.1 ps at FF
     - setup -131.3 ps, hold -74.7 ps at FF
   * - Repair on the global route, after
     - setup -99.4 ps (83 endpoints), hold -12.2 ps at FF (5), 347 slew pins
     - setup -206.7 ps (88 endpoints), hold -9.9 ps at FF (1), 283 slew pins

The setup repair on the global route ended at -27.5 ps (one endpoint, the scan link into ``u_bank3/scan_in[3]``), and its hold repair then added 890 buffers; after their legalization and the incremental global route the repair reads -206.7 ps. On the placement estimate the same database reads -45.3 ps (``host_req_ready``). Routed globally again in a session of its own and timed on that route (probe script ``grt_timing.tcl``, the flow's reserves and bank obstructions), it reads -206.7 ps again (TNS -1,431.9 ps):

- ``host_req_ready`` (-206.7 ps): from ``u_channel3.req_credit`` in the east channel, through its link buffer and two wire buffers to a ``BUFx24`` (``wire60753``) that drives 6 loads and 45.7 fF of wire; the first load, ``_36203_`` (``AND4x1``), arrives 301.9 ps later, wire and gate together (the report did not split them), against 42 to 73 ps for the gates after it. The launching register is clocked at 670 ps, through the east channel tap's delay chain, against a capture clock of 1,868 ps less the port's 470 ps output delay.
- The wear SRAM ``u_sram0`` address pins and the clock gates of ``u_wear.g_entry[3]`` (-43 to -56 ps), and about 25 response data and mask registers of ``u_arbiter`` (-13 to -26 ps).

The setup repair on the global route does not split the ``BUFx24``'s net; the long-net split after placement looks only at nets over 400 um. That net and the wear address paths are the next timing work on the top.

The first pass to its end (run ``top-route-14``)
------------------------------------------------

The first route part ran on the global route of ``top-tall-8`` with the machine to itself but for one CI run (``make top-route-part1``, 8 threads, 1 hour 27 minutes, peak 31.6 GB). It repeated ``top-route-13`` within 1% (9,771 at 30%, 18,878 at 50%) and ended its pass with 33,479 violations; its report holds 31,918 markers, counted by ``make top-drc-zones`` (zones of the placed top from ``scripts/top_drc_zones.tcl``):

.. code-block:: text

   by type    Lef58EolKeepOut 10,000  Metal Spacing 5,969  Recheck 5,902  Short 5,683
              Lef58SpacingEndOfLine 2,059  Lef58CutSpacingTable 2,050  Cut Short 255
   by layer   M2 11,722  M4 6,106  M3 5,309  M5 3,850  M6 2,490  V3 987  V4 719
   by zone    staging_array 17,683  region_north 4,329  region_middle 3,808  region_south 2,691
              channel_west 976  u_bank1 684  u_bank0 597  u_bank2 479  channel_east 453
   power nets VDD 2,447  VSS 1,927

The nearest whole first pass without the array is that of ``top-tall-1`` (density 0.45, reserves of 15 and 25%, ``build/s9_tall_r``): 45,683 by the router's count and 39,091 markers, 23,188 of them where the array now stands. This pass has 27% fewer by the router's count and 24% fewer in the array's zone; at 80% of the tiles, density alone had not changed the count (``top-tall-1`` and ``top-route-10``). Three places stand out (counts in 5 um columns over y = 50 to 160 um):

- Bank 1's pin edge, x = 375.0 um: 3,651 markers in the 5 um column east of it, 2,946 of them exactly on the edge, mostly M5 end-of-line keepout (1,369) and spacing (654), M4 spacing (404) and M5 shorts (281), on the nets of bank 1's response pins and against its blockage. Bank 2's pin edge at x = 515.0 um has 30. The two edges differ in three ways, and which one decides is not yet known. The lane between bank 1 and the array is 6.9 um wide, against 12.6 um at bank 2. The generator's M5 pair at 378.84 um stands in bank 1's lane. And the M5 track phase differs: M5 tracks lie at 0.012 + k x 0.048 um, so the first track outside bank 1's M5 blockage keeps 0.024 um from it, against 0.032 um at bank 2.
- The middle column of the array, x = 450 to 455 um: 1,871 markers, where each line's clock gates and read select stand in the middle of its strip, 64 of each stacked in one column.
- The array itself (x = 385 to 500 um, y = 55 to 150 um): 15,940 markers, mostly M2 end-of-line keepout (3,465), M2 and M3 rechecks and shorts, and M3 and M4 spacing; 1,889 of them touch the supply nets, mostly M3 spacing and M4 shorts at the grid's via stacks.

The part's database (``5_2_route_part1.odb``) is kept for the second part, but at this count a full route is not worth starting. The next placement should test the pin edge first, since it is a narrow, known place. Then the array's column pitch and the stacked clock gates come next.

The M5 gap at bank 1's pin edge (run ``top-route-15``)
------------------------------------------------------

On bank 1's pin edge the markers sit on the first M5 track outside the bank's M5 blockage, at 375.036 um, whose wire keeps 0.024 um from it (M5 spacing 528, M5 end-of-line keepout about 1,370, M5 shorts, V4 and V5 cut spacing). M5 tracks lie at 0.012 + k x 0.048 um, and at bank 2's pin edge the first free track keeps 0.032 um. Commit 8f3b771 moved every M5 blockage edge out to cover a track that kept less than 0.032 um (``TOP_BANK_M5_GAP``), which put bank 1's pin edge at 375.040 um. The first pass then ran again on the same global route with only that change (run ``top-route-15``, a probe script that applies ``bank_obstructions.tcl`` to ``5_1_grt.odb`` and routes one pass, 8 threads, 1 hour 34 minutes):

.. list-table::
   :header-rows: 1

   * - Markers
     - ``top-route-14``
     - ``top-route-15``
   * - Router's count after the pass
     - 33,479
     - 33,425
   * - In the report
     - 31,918
     - 32,518
   * - Within 0.1 um of x = 375.0 um
     - 4,288, most on the track at 375.036 um
     - 4,162, most of them M5 shorts on the track at 374.940 um (637), inside the blockage over the pin bars
   * - In the 5 um column east of the edge, full height
     - 4,811
     - 2,857

The change moved the markers from the first track outside the blockage to a track inside it, over the pins: the router reaches bank 1's M4 pins from M5 through the blockage, and the count stays the same. Commit 8f3b771 is therefore reverted. Why the router does this at bank 1's edge and not at bank 2's, whose pins lie in the same way under the blockage's edge, is still open. The next trials are the pin access itself (the access points that the router takes on bank 1's pins) and the blockage's edge one pin length inside the bank.

What is open
------------

- The first detailed pass of the array ends with 33,479 violations (``top-route-14``): about 11% at bank 1's pin edge, 6% in the array's middle column and half in the rest of the array. Keeping M5 tracks clear of bank 1's blockage did not lower the count (``top-route-15``).
- Setup on the global route of ``top-tall-8``: -206.7 ps after the repair on 88 endpoints, the worst a 45.7 fF net behind one ``BUFx24`` on the way to ``host_req_ready``.
- Timing on the array's global route: setup -99.4 ps and hold -12.2 ps at FF after the repair, on estimates.
