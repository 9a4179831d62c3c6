Top routing 5
=============

These runs start from the databases of ``top-route-7`` (tree of ``top-cts-5``: RTL of commit 4181fa4, bank views of ``bank-route-4``). ``top-route-8`` takes the top through its first detailed pass, GDS and a whole sign-off run, however dirty, and finds where the router's violations stand. ``top-route-9`` routes the top again globally with the changes that the global route's own parasitics called for. Both ran on 8 threads for the detailed route and 4 otherwise.

First pass to GDS and sign-off (``top-route-8``)
------------------------------------------------

``top-route-8`` (``build/s8_top1``) ran the detailed route of ``top-route-7``'s global route for its first pass only (``-droute_end_iter 0``, with a violation report after every pass), then the flow's fill, final report, extraction and GDS. The first pass took 110 minutes and left 64,652 violations, the same count as ``top-route-7``: the router repeats exactly at a fixed thread count. The report lists 47,409 of them with their places (it keeps at most 10,000 of a kind):

.. list-table::
   :header-rows: 1

   * - Where
     - Violations
   * - Top region (x 375 to 515 um)
     - 44,359, of which 30,599 in its middle band (y 50 to 120 um) and 4,157 in the 10 um beside bank 1's pin edge
   * - West and east channels
     - 734 and 484
   * - Over the banks (M5 to M7)
     - 1,663
   * - West strip, east end
     - 166 and 3

So the channels are not where the route fails, although their rows are 71 to 75% full; the middle of the top region is. Its cell density there is 45 to 65% in 10 um bins, no higher than elsewhere. What is dense is the wiring: the buses that cross the region east to west (about 5,400 nets), which can use M2, M4 and M6 only in that band, since the SRAMs close M1 to M4 at the region's north and south ends, and the clock trees of the 64 staging rows. In the 10 x 10 um bin at (470, 80) um, the worst, the violations touch the gated clock nets of at least eleven staging rows (``clknet_*_u_staging.g_row[N].row_clk``). Each row's registers are placed by the bit that they hold, so each row's clock gate drives a tree that spans the region, and 64 such trees overlap in its middle. Across the middle band, clock nets are a party to 8,750 of the listed violations and the supply nets to 3,861.

The GDS of ``top-route-8`` left the bank's cell empty (``GDS_ALLOW_EMPTY``). Sign-off's LVS and DRC then took that empty cell for the bank (``gds/cells``: wcc_bank is not drawn as in its library), so the top's GDS now takes in the routed bank's own GDS (``TOP_BANK_GDS``). The sign-off run of this database, ``wcc_top_s8r1`` (signoff 1.6d, bank of ``bank-route-4``), says SIGNOFF FAIL with 10 checks passed; its main figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -376.1 ps at SS (813 of 35,561 endpoints; ``u_channel3.rsp_valid`` into ``u_arbiter.host_rsp_data``), hold -144.7 ps at SS and -135.9 ps at FF (629 endpoints at FF)
   * - electrical
     - slew over its limit on 2,359 pins at SS (worst 1.336 ns), capacitance on 2 pins
   * - clocks
     - port registers within 64.6 ps of the mean at SS against 58.8 ps (2 of 1,908 over), clock pin slew up to 195.7 ps at TT against 60 ps (935 of 15,967 pins)
   * - ir
     - static drop 5.84% on VDD (at ``u_wear.u_sram3``) and 5.30% on VSS (at ``u_bank0``) against 2%
   * - routing, drc, lvs
     - the first pass's violations; LVS and DRC stopped at the empty bank cell. With the bank's layout merged into the same database's GDS, a run of LVS alone (``wcc_top_s8r1_lvs``, no sign-off) traced the layout, passed its other items and found 1,994 shorts, VDD to VSS among them
   * - macros
     - the bank's LEF differs from the one that the layout was made with in its M5 obstruction (the top reads a copy without it)
   * - gatesim
     - 22 of 24 runs pass; the reset test fails on the synthesized and on the final netlist from all four starts: during a core reset in scan mode ``APB_STATUS`` reads 0 where the RTL reads 1. The netlist's bypass of the reset synchronizer in scan mode was read and matches the RTL, and a run with ``scan_mode`` no longer held as an inserted input failed the same way, so the cause is not found yet
   * - rtl
     - 3,463 of 15,896 register next states and ``host_req_ready`` not proved against the RTL; 73 RTL registers (``u_staging.free_row`` among them) and 70 netlist registers found no partner. ``equiv`` (final netlist against the synthesized one) passes.
   * - structure, crossings
     - 18 unread inputs (``apb_pwdata[2]``, ``[3]``, ``[16]`` to ``[31]``) and 195 crossings with no entry
   * - power
     - 234.9 mW in the workload, each bank counted with its own run's 44.3 mW
   * - passed
     - lock, size, design, bench, coverage, exceptions, constrained, sdc, goals, mutants, and with nothing under their pending rows antenna, placement, grid, equiv, power, corners and parasitics

The configuration now lists the unread write data bits, the crossings (the two synchronizers of the APB handshake and the sensor's warning, the two resets, and the handshake's held data as qualified), and names the top's copy of the bank's LEF, which is the one that the layout was made with. On the same database, a run of those checks alone (``wcc_top_s8r1_cfg``, no sign-off) then passed structure, crossings and macros, each with only its now empty pending row left to remove.

The project's own checks on ``top-route-8``'s final database with the routed bank of ``bank-route-4`` (``make checks CHECK_LEVEL=top``): floorplan, SLVT share and the reset check pass; the cell count fails (61,300 at the top against its own ceiling of 32,000); the scan shift check passes on all 22 chains over 3,434 edges (about 70 minutes); the sensor check passes (only the sensor's own 15 signal nets in its halo below M8, none of its supply shapes there, ``VDD_PFS`` on the sensor's pin and one M9 bump). Two of the checks first failed on this routed database for faults of their own, which are mended: the scan trace took a scan output gate's other input only straight from the ``scan_mode`` port, and ``scan_mode`` now has a buffer tree (it now follows buffers and inverter pairs back to the port); and the sensor check read the router's patches with a call that the Tcl interface cannot serve (it now takes each patch as a box of 0.5 um around its point, larger than any patch).

Flat timing
-----------

``make flat-timing`` ran on ``top-route-8``'s final netlist and extracted parasitics with the routed bank of ``bank-route-4`` (``build/s5_bank``: its netlist, and its extracted parasitics on each of the four instances by ``-path``), one session for each corner and mode, 243,363 leaf cells linked, all with timing views (``build/flat_s8r1``). The rule fails, since every session has misses:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Hold (ps)
     - Worst path across a bank boundary
   * - SS, func
     - -882.0 (TNS -355,609)
     - -161.7 (TNS -18,175)
     - setup: ``u_core_regs.busy_penalty[4]`` to ``u_bank3/busy_penalty[4]``, -882.0; hold: ``u_bank2/u_slots.evict_mask[0]`` to ``u_evict.taken_mask[0]``, -161.7
   * - FF, func
     - -488.8 (TNS -1,414)
     - -146.3 (TNS -33,445)
     - the same two paths, -488.8 and -146.3
   * - SS, shift
     - +468.5
     - -10.8 (1 endpoint)
     - setup +5,794.2 from ``rst_n`` into bank 1; hold +39.7 from ``u_bank3/ctrl_empty`` into ``u_flush.bank_done[3]``
   * - FF, shift
     - +616.8
     - -71.9 (262 endpoints, 260 of them on ``core_clk``)
     - setup +6,298.1 from ``rst_n`` into bank 0; hold +22.9 from ``u_media.release_valid[1]`` into bank 1

The worst setup path is the configuration broadcast that the global route's parasitics had already shown with a 2.4 ns slew: a register in the west strip drives bank 3's ``busy_penalty`` across bank 0, bank 1, the top region and bank 2. The repair of ``top-route-9`` buffers it on the global route; it has no detailed route yet.

Clock wire estimates
--------------------

The tree stage estimates clock wires as M5 (``set_wire_rc -clock -layer M5`` in ``clock_trunk.tcl``, and in the bank's ``cts_prepare.tcl``), while every later session estimates them with the platform's clock figures, whose resistance per micron is 2.7 times M5's. That is why the tree stage of ``top-cts-5`` reported -6.8 ps of hold and a reload of the same database -283.7 ps. The balanced tree as the tree stage timed it, and ``top-route-7``'s global route database (the same tree, with the hold buffers and the scan enable tree added) timed the other two ways at the slow corner:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Register mean (ps)
     - Bank clock pins 0 to 3 (ps)
     - Sensor clock at FF (ps)
   * - Tree stage, clock wires as M5 (its own report)
     - 604.3
     - 290.6, 289.9, 289.0, 282.6
     - not reported
   * - Platform clock figures, on placement
     - 671.6
     - 398.4, 324.7, 322.8, 379.6
     - 655.7
   * - Global route's parasitics (layers as routed)
     - 642.9
     - 268.3, 295.3, 322.9, 288.8
     - 431.9

The trunk runs over the banks on M6 and M7, whose resistance is lower than M5's, so the platform's clock figures make the outer banks and the far zones far later than the routed wires do. On the bank's routed database of ``bank-route-4``, whose tree runs on M2 to M5, the platform's figures come closest to its extracted parasitics (register clock arrival mean 385.5 ps against 379.7 ps extracted, the M5 estimate 358.5 ps). Neither single figure fits both kinds of net at the top, so the top now repairs on the global route's parasitics before its detailed route (below). The tree stage's estimate is left as it is until the extracted clock of a routed top can be compared with it.

Wires beside the banks
----------------------

On ``top-route-7``'s global route, the channel stages' links that cross the inner banks missed their slew limit, 444 of them on ``BUFx6f`` drivers. Their guides ran about 185 um on M2: the bank's own obstruction stops 0.09 um above its south edge and 0.52 um below its north edge, and the core leaves 2.16 um of die below the banks and 1.66 um above them, with no rows. The global router took those strips as channels, about 27,500 um of M2 and 21,000 um of M4 over the banks' columns. ``flow/wcc_top/bank_obstructions.tcl`` now closes M5 over each bank for the die's full height and M1 to M4 in the two strips beside it, ending 1 um short of the pin edge, and ``pre_grt.tcl`` adds them to a database laid out before.

Repair on the global route (``top-route-9``)
--------------------------------------------

On ``top-route-7``'s global route, the global route's parasitics gave setup -212.4 ps (placement estimates: -58.2 ps), 1,031 slew misses (74) and hold -135.6 ps at FF (-283.7 ps). The worst setup path was a configuration broadcast from the west strip to bank 3 with a 2.4 ns slew. The flow's own repair after global routing stays off, since it legalizes within 500 sites and cannot move a buffer from over a bank to a row; ``flow/wcc_top/post_grt.tcl`` (``POST_GLOBAL_ROUTE_TCL``) now repairs slew, capacitance, setup and hold on the global route's parasitics, moves what repair left over a bank to the rows beside it, legalizes only the new and resized cells and routes their nets again incrementally.

``top-route-9`` (``build/s8_top2``) ran the global route again from ``top-route-7``'s tree database with the strips closed and this hook. Pin access took 18 minutes and the route 43 minutes, with 589, 47 and 2 tracks of overflow after 5, 10 and 15 rip-up passes and none at the end; M6 is 40.1% used. The hook then ran 40 minutes:

.. list-table::
   :header-rows: 1

   * - On the global route's parasitics
     - Before the hook
     - After it
   * - Setup at SS
     - -121.4 ps, 92 endpoints
     - -17.2 ps, 2 endpoints
   * - Hold at FF and SS
     - -60.9 and -36.9 ps, 341 endpoints
     - +5.0 ps, none
   * - Slew misses
     - 817
     - 141
   * - Cells added
     -
     - 646 buffers in 560 nets (slew), 5 buffers and 20 resized (setup), 749 hold buffers; 1,562 cells legalized, largest move 19.6 um
   * - Overflow after the incremental route
     -
     - 0

Its detailed route ended its first pass after 118 minutes with 70,341 violations, against 64,652 for ``top-route-7``: about the same on M2 (28,443 against 27,331), more on M3 to M6 (M5 6,194 against 4,530), where the wires that had used the strips now run. Closing the strips did not change the first pass's count where it matters, the middle of the top region. The second pass would have taken hours and could not end within the session, so the route was stopped there; it wrote no database and no violation report (the router writes the report only from its second pass on).

Next
----

The middle band of the top region needs fewer wires on M2 to M4: the staging rows' gated clocks split by place, so that each gate drives registers near it (a clone of the row gate for each cluster, ahead of the tree builder), and layer reserves for the global route over that band that move wires to M5 to M7, of which M7 is 3% used. Both are judged at global route and in the first detailed pass. The top's static drop (5.8% against 2%) needs its own look at the grid.
