Layout of the repaired RTL
==========================

The RTL changed after its freeze at commits d442770 and 25115ea (RTL freeze, Changes after the freeze), so both levels were laid out again from synthesis under their stage keys, on one machine and in one session: the bank's stages of ``make signoff`` in run ``bank-chain-2`` and the top up to its global route in run ``top-tall-10``, on views written from ``bank-chain-2``'s global route (``make bank-views-grt``). The flow scripts and settings are those of commit c22a515 at both levels, and the top's constraints take the SRAM and sensor check derate of commit d442770. A later session laid the bank out again from its floorplan in run ``bank-chain-3``, with the mask SRAM moved (flow of commits 0fdb107 and 1855442), and took the top to its global route again in run ``top-tall-11``, on views written from that run's global route.

Bank, run ``bank-chain-2``
--------------------------

Synthesis gave 38,251 cells (38,558 before the repair). Placement, the tree and the global route ran as in ``bank-chain-1``, and the detailed route ended with 0 violations after 17 passes (23,021 after the first) in 1 h 9 min on 8 threads, 22.3 GB at its peak. The whole route stage took 1 h 40 min.

The block's timing after the route is far worse than in ``bank-chain-1``. The repair on the global route ended at -233.9 ps over 3,149 endpoints (``bank-chain-1``: -32.7 ps over 6), and the threshold voltage ECO after the route left -173.0 ps over 2,909 endpoints.

::

   repair_timing -setup_margin 0 -hold_margin -100 -repair_tns 100 -verbose
       0* | ... | -925.676 |   -12748.5 | -1759594.9 |   3185 | u_response.rsp_data\[505\]$_DFF_P_/D
    final | ... | -233.899 |    -3181.2 |  -389913.1 |   3149 | u_response.rsp_data\[505\]$_DFF_P_/D
   Vt ECO, before: setup -230.9 ps (3150 endpoints), hold -57.9 ps (1013 endpoints), SLVT 2923 of 44671 cells (6.54%)

The worst path on the global route runs from the merge stage's ``merge_word[2]`` to ``u_response.rsp_data[505]``, and loses 522 ps in one wire. The merge logic is placed in two clusters about 65 um apart, one beside the mask SRAM (x 108, y 36) and one south of the request queue (x 103, y 101), and the path crosses between them three times. ``_35561_`` (OR3x4, at y 36) takes one input from each cluster and drives ``_35562_`` at y 101 through a single 50 fF wire, which the repair left unbuffered.

ECO round 2 read the sign-off tool's extraction of the threshold voltage ECO's database. Its slew repair took the block to -64.7 ps on 88 endpoints, all on the tag compare into the mask SRAM's address (``u_mask.u_macro/addr_in[1]``). The swaps and the sizing then read -106.1 ps and -105.8 ps on 6 endpoints, worse than before they started, because every net that a move touches is priced on its global route, and the nets of this path run long:

::

   Routed ECO, slew repair 2: setup -64.7 ps at slow (TNS -1555 ps), ...
   Routed ECO, setup repaired by vt_swap: setup -106.1 ps at slow (TNS -347 ps), ...
   Routed ECO, repaired: setup -105.8 ps at slow (TNS -324 ps), hold 3.0 ps at fast, 15.2 ps at slow, 8.9 ps at typical

On the extraction, the path from the tag SRAM to the mask SRAM's ``addr_in[1]`` misses by 144.9 ps before the round. The array address net drives the four data SRAMs in the west and the mask SRAM beside the compare logic, and its buffer tree takes the mask SRAM's branch through ``place7989`` at x 52.5, beside the data SRAMs, and back east through ``wire12693`` at x 134: 105.3 ps and 86.6 ps in two stages.

Round 2 moves the tag SRAM's clock pin to the net of ``clkbuf_3_6__f_clk_regs``, which was the parent of the SRAM's leaf in the tree of the earlier runs. In this tree the SRAM's leaf (``clkbuf_leaf_80_clk_regs``) hangs under ``clkbuf_3_4__f_clk_regs``, so the pin moved to a sibling branch. A trial repair that moved it to its own leaf's parent and added a buffering pass read -58.9 ps after the slew repair and -75.1 ps after buffering, again worse after each move, and was not routed.

Round 2's route changed 2,303 nets. Its first pass left 4,615 violations after 31.0 minutes and its second 2,564 after 62.4 minutes, when the round's time limit stopped it. Both resumes then failed at once::

   Routed ECO: wires of 1549 nets in the violations of .../6_eco2_ripup.rpt taken up
   Error: routed_eco.tcl, 413 routed ECO: nets without global route guides: VDD VSS

Some violations name the supply nets, which the grid draws and the router never routes, so they have no guides. Commit de8e586 skips supply nets in the rip-up list and makes the clock move take the input net of the buffer that drives the pin (``ECO_CLOCK_MOVES="u_tag.u_macro/clk parent"``). Round 2 starts again under its new key in the next run of the chain; rounds 3 to 5, the views and the sign-off have not run on the repaired RTL.

Bank, run ``bank-chain-3``
--------------------------

The pocket. On ``bank-chain-2``'s routed database (``5_route.odb``), 264 signal nets longer than 40 um ran more than twice their bounding box plus 10 um, and the worst of them lay in the corner east of the mask SRAM and under the tag SRAM's east part: the mask SRAM (x 86.72 to 103.44 um, y 0.58 to 42.58 um) stood flush with column D's west edge, under the wider tag SRAM (x 86.72 to 119.97 um, y 42.96 to 89.76 um), and the corner from x 103 to 120 um below y 44 um held 1,447 cells, closed to the north by the tag SRAM. Their nets to the band north of the tag SRAM ran around its east end; ``_14051_`` (``_35561_`` to ``_35562_``, the wire of the worst path above) was routed at 267.6 um against a bounding box of 70 um. The merge logic's two clusters are the two sides of that corner.

The change (commit 0fdb107): the mask SRAM stands flush with the tag SRAM's east edge, so that both pin edges form one line and nothing lies under the tag SRAM's east part, and a soft placement blockage covers the corner west of the mask SRAM (x 86.70 to 103.25 um, y 0.54 to 42.54 um). A hard blockage there failed the detailed placement's check (DPL-0033, 149 cells) on the rows' end cells at x 101.088 um. The global route is now a keyed stage of its own (``bank-global-route``), and the global and detailed routes run on 11 threads.

The stages from the floorplan ran under their keys (synthesis reused, 38,251 cells):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``bank-floorplan``, ``bank-place``
     - 85 and 663 s
     - global placement 392 s; repair after placement ends at +2.8 ps, 0 endpoints
   * - ``bank-cts``
     - 306 s
     - +1.1 ps after the tree's setup repair; 1,517 hold buffers on 2,147 endpoints
   * - ``bank-global-route``
     - 1,239 s, 11 threads
     - setup -156.6 ps before the repair (994 endpoints) and -25.6 ps after it (95 endpoints); the flow's report after the antenna step -27.5 ps
   * - ``bank-route``
     - 63.5 min, 11 threads, 23.6 GB at peak
     - 0 violations after 11 passes (21,403, 3,952, 2,697, 116, 14, 11, 11, 5, 5, 5, 0)
   * - ``bank-final``, ``bank-vt-eco``
     - 176 and 295 s
     - threshold voltage ECO from -57.4 ps (462 endpoints) and hold -29.5 ps to -19.1 ps (72 endpoints), 878 cells faster and 3 slower, SLVT 7.77% of cells
   * - ``bank-eco-round2``
     - 2 h 0 min
     - repair on the sign-off tool's extraction from -11.2 ps to -6.0 ps (20 endpoints), hold -35.1 ps to +3.0 ps at FF, 821 cells new, resized or moved, 1,618 nets; the route stopped at its 55 minute limit with 23 violations after three passes, and its resume, with the wires of the 22 nets in them taken up, reached 0 after nine passes in 34.9 minutes

Against the earlier runs:

.. list-table::
   :header-rows: 1

   * - Step
     - ``bank-chain-1`` (RTL before the repair)
     - ``bank-chain-2``
     - ``bank-chain-3``
   * - Global route, before and after its repair
     - -314 and -32.7 ps
     - -925.7 and -233.9 ps
     - -156.6 and -25.6 ps
   * - Detailed route's first pass and passes to 0
     - 22,603, 19
     - 23,021, 17
     - 21,403, 11
   * - After the threshold voltage ECO (flow's extraction)
     - not recorded here
     - -173.0 ps
     - -19.1 ps
   * - Round 2, on the sign-off tool's extraction, before and after its repair
     - +12.8 and +11.6 ps
     - -64.7 (after its slew repair) and -105.8 ps
     - -11.2 and -6.0 ps

Top, run ``top-tall-10``
------------------------

Synthesis, the floorplan and placement took 2 min, 8 min and 19 min (global placement 20 min). The placement repair ended at +0.1 ps (``top-tall-9``: -24.8 ps), the tree stage at -45.7 ps with 4,525 hold buffers (``top-tall-9``: -21.9 ps and 4,398), and the global route stage, with its two repair rounds, took 1 h 20 min at 5.2 GB with no overflow::

   post-route repair before: setup -283.0 ps at SS, hold -73.6 ps at FF and -6.7 ps at SS, 164 setup and 207 hold endpoints miss, 552 slew and 0 capacitance misses
   post-route repair after round 1: setup -90.2 ps at SS, hold -19.6 ps at FF and 0.8 ps at SS, 65 setup and 32 hold endpoints miss, 351 slew and 0 capacitance misses
   post-route repair after round 2: setup -32.0 ps at SS, hold -4.6 ps at FF and 6.0 ps at SS, 2 setup and 3 hold endpoints miss, 251 slew and 0 capacitance misses

These figures rest on the bank's views from ``bank-chain-2``'s global route, whose own timing misses by far more than the signed-off bank's, so they are estimates for the top's own paths only. The top's synthesized netlist passes ``check-apb-reset`` and every run of the sign-off tool's gate simulation (``gatesim_top14``). No detailed route of the top was started: its first pass needs about 31.6 GB beside the bank's route.

Sign-off of round 2's database (run ``wcc_bank_c3_eco2``): the database, GDS and synthesized netlist of round 2 were copied to a folder of their own and signed off there, while round 3 ran on. Every class passes except two::

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.010253 ns (at least 0), u_tag.u_macro/rd_out[194] to u_tag.u_macro/wd_in[196]; 29 of 21635 endpoints miss, by 0.1354 ns in all
         fail hold/func/FF: -0.007165 ns (at least 0), u_queue.g_entry[2].data[436]$_DFF_P_/QN to write_line[436]$_DFF_P_/D; 3 of 21635 endpoints miss, by 0.01813 ns in all
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 6 pins over; worst _56306_/B 0.4304 ns (at most 0.32), _35918_/A1 0.424 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 97.183 ps (at most 60), u_response.g_entry[2].stored[279]$_DFF_P_/CLK; 3 of 10246 pins over
   SIGNOFF FAIL wcc_bank (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

DRC, LVS, routing, IR drop, the gate simulation, the equivalence and RTL checks, crossings, mutants and coverage pass on this database.

The setup miss is the tag SRAM's read-modify-write path: its read data leaves at 632.3 ps (the clock at 392.5 ps and the view's 218 ps clock-to-output with the 10% derate), runs through 27 gates, every one of them SLVT, and reaches the same SRAM's write data at 1,488.7 ps, against 1,478.5 ps required (the view's 50 ps setup with the derate, 35 ps of uncertainty). The 856 ps between are gate delays; no wire on the path takes more than 7 ps. Launch and capture are the same clock pin, so no clock move helps, and the view's tables do not depend on the clock's slew. Round 3's repair priced swaps and sizing at -11.4 and -11.0 ps. A probe on round 2's database with the sign-off tool's extraction sized the two weakest stages up: ``_59997_`` to NAND2x2 read -10.4 ps and ``_47789_`` to OR3x4 -15.6 ps, since the larger inputs load the stages before them; ``repair_timing`` on that extraction stopped with a segmentation fault in the probe. The path is bound by the depth of the tag update's logic as synthesized, which the ECO rounds cannot change. Rounds 4 and 5 repair setup by threshold voltage swaps only, and the path's cells are already SLVT.

Round 3 reads round 2's extraction: its repair took hold at FF from -6.7 to +8.0 ps with 681 endpoints repaired and 1,365 nets changed, left setup at -11.0 ps, and its route left 681 violations after its first pass and 209 after its second (29.1 minutes). Its third pass reached 0 violations after 31.7 minutes, and round 4 read round 3's database on the sign-off tool's extraction at setup -11.0 ps (TNS -200 ps) and hold +4.0 ps at FF. Rounds 4 and 5 changed no cell (their swaps found no gain) and routed clean; ``bank-views`` and the chain's own sign-off (``signoff-bank``) then ran::

   OPEN  slack        fail setup/func/SS: -0.011026 ns (at least 0), u_tag.u_macro/rd_out[194] to u_tag.u_macro/wd_in[210]; 33 of 21635 endpoints miss, by 0.2036 ns in all
   OPEN  clocks       fail slew/func/TT: 97.139 ps (at most 60), u_response.g_entry[2].stored[279]$_DFF_P_/CLK; 3 of 10246 pins over
   OPEN  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   SIGNOFF OPEN wcc_bank (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Hold (+4.0 ps) and slew are met. The port buffer miss is new after round 2, where that item passed; its cause has not been read. ``checks-bank`` passes.

The clock pin over the slew limit hangs on a branch net of the response queue entry's gated clock, ``clknet_2_3_0_u_response.g_entry[2].store_clk``: its BUFx24 driver at (143.3, 104.0) um drives ten leaf buffers up to 60 um away, a clock load cell and the flip-flop itself, whose pin reads 101 ps of slew at SS on the extraction, against 38 ps at the driver; the leaf buffers at the net's far end read up to 158 ps. The rounds' slew repair leaves clock nets alone, so the rounds do not mend it.

Top, run ``top-tall-11``
------------------------

The top's stages from synthesis ran on views written from ``bank-chain-3``'s global route (``make bank-views-grt``, one corner a session), 4 threads, flow of commit 1855442. Synthesis, the floorplan and placement took 142 s, 590 s and 47 min (global placement 24 min); the repair after placement ends at +0.4 ps, the tree stage at +1.5 ps with 4,471 hold buffers, and the global route stage, with its two repair rounds, took 78 min with no overflow::

   post-route repair before: setup -124.7 ps at SS, hold -75.7 ps at FF and -10.4 ps at SS, 93 setup and 174 hold endpoints miss, 615 slew and 0 capacitance misses
   post-route repair after round 1: setup -130.5 ps at SS, hold -11.4 ps at FF and 1.3 ps at SS, 130 setup and 3 hold endpoints miss, 463 slew and 0 capacitance misses
   post-route repair after round 2: setup -70.4 ps at SS, hold -3.3 ps at FF and -0.6 ps at SS, 87 setup and 2 hold endpoints miss, 324 slew and 0 capacitance misses

Routed globally again in a session of its own (the probe of Top routing 8), the database reads the same figures (setup -70.4 ps, hold -3.3 ps at FF, 87 endpoints, TNS -3,282 ps). The worst path starts at ``u_bank1/rsp_valid``, whose clock-to-output in the slow view is 677.7 ps, and ends at the arbiter's skid register ``u_arbiter.skid_data[308]``: 808 ps from the bank's pin through the skid select's buffer tree (fanout 89 on each of its widest nets). The next ten endpoints (-61.3 to -54.7 ps) are on the same kind of path. ``top-tall-10`` read -32.0 ps on views of ``bank-chain-2``'s global route. The bank's view comes from a database before its detailed route and ECO rounds, so these figures are estimates; the top is to be placed again on ``make bank-views`` of the bank's last round.

Bank, runs ``bank-chain-4`` to ``bank-chain-6``
-----------------------------------------------

These runs started from an empty build folder on a new machine, on the RTL of commit 3e596af, whose victim choice selects each way's score by its partition's busy bit after both sums and fills the allocated way without the hit's select. On the synthesized netlist the tag SRAM's read-modify-write path gains 18 ps at SS (slack 133.0 to 151.1 ps, ideal clock, no wires); the age and wear terms then bind at 151.4 and 156.0 ps. A second form that compared each pair's score difference in one carry chain, with the penalty on either side, gave the busy lookup 244 ps but the age and wear terms only 92 and 96 ps, and was not kept. A SAT miter proved the old and the new tag decision equal (171 s), and the same miter with the busy select swapped failed. Synthesis gives 38,831 cells (38,251 before). The benches of both levels and both levels' mutants pass on it; the write acknowledgement stays at 12 cycles and the sustained rate at 0.9597 accepts per cycle.

The tree stage now moves each register that the tree builder left on a branch net, one that also drives the next level's buffers, down to the net of the nearest of those buffers (commit 3e2e905). It moved 9 registers, among them ``u_response.g_entry[2].stored[305]``, whose clock pin read 66.2 ps at SS on the placement estimate, and ``write_line[390]`` (63.1 ps); after the move no register clock pin reads more than 45.8 ps there.

Floorplan 51 s, placement 290 s (global placement 161 s); the repair after placement ends at +0.8 ps.

``bank-chain-4`` gave the tree's hold repair a 10 ps margin. It inserted 2,711 hold buffers (1,479 without), and the global route stage failed: its repair read -264.8 ps before and -176.4 ps after (at ``g_quarter[0].u_data.u_macro/addr_in[0]``), and the incremental global route after the repair ended with congestion (GRT-0116). The margin was dropped.

``bank-chain-5``, tree without a margin (1,479 hold buffers, setup +5.3 ps): the global route's repair took setup from -221.3 ps (448 endpoints) to +0.9 ps with no overflow; the detailed route took 32 min on 11 threads (24.0 GB) and ended with 2 violations after its last pass, two shorts of one net against the tag SRAM and VSS on M4 at its pin edge (119.85, 83.71 um). After the threshold voltage ECO the block read setup -10.3 ps on 8 endpoints but hold -104.4 ps on 5,031 endpoints at FF, on the flow's extraction. The worst hold paths run from the input ports into the request queue's entries: the capture clock of ``u_queue.g_entry[3].data[13]`` arrives at 326.4 ps against the ports' reference at 191.0 ps, and 98.5 ps of it is the stage into ``clkbuf_1_1_0_clk``. The tree's root buffer ``clkbuf_0_clk`` stood at (122.1, 83.4) um, 2 um east of the tag SRAM's pin edge, and the global route took its net, whose three pins lie within 37 um of each other, up to (151.1, 151.6) um, 42 um outside the pins' box; the detailed route followed (36.6 fF on the extraction against 10.6 fF on the tree's estimate).

``bank-chain-6`` keeps the tree's buffers that drive no register 10 um from the SRAMs (``CTS_MACRO_KEEPOUT``): 43 moves, the root buffer to (130.0, 83.4) um. The global route's repair read -325.1 ps before (1,327 endpoints) and -42.0 ps after (5 endpoints, ``g_quarter[0].u_data.u_macro/addr_in[1]``), and the hold estimate on the global route -191.9 ps at ``write_line[387]`` before its bounded repair; one clock net still runs outside its pins' box on the global route, ``clknet_3_4__leaf_clk_regs`` by 28.1 um.

The detailed route took 32 min on 11 threads and ended with one violation after its last pass, an M4 short of ``tag_row[159]`` against the tag SRAM at its pin edge. The threshold voltage ECO read setup -74.9 ps (456 endpoints) and hold -37.5 ps (1,212 endpoints) at FF before its swaps, and setup -48.3 ps on 5 endpoints after them (876 cells faster, 64 slower, SLVT 6.34% of cells).

Sign-off of the threshold voltage ECO's database (run ``wcc_bank_c6_eco0``, a copy of ``6_eco0.*`` in a folder of its own, 32 min on 3 jobs)::

   FAIL  routing      fail rules/Short/M4: 1 ... inst:u_tag.u_macro and tag_row[159] at 119.958 55.548 um
   OPEN  slack        fail setup/func/SS: -0.048288 ns, u_tag.u_macro/rd_out[243] to g_quarter[0].u_data.u_macro/addr_in[1]; 5 of 21635 endpoints miss
                      fail hold/func/SS: -0.004018 ns, u_slots.g_slot[3].g_byte[57].data[2] to u_slots.evict_data[458]; 2 endpoints
                      fail hold/func/TT: -0.018328 ns, same path; 55 endpoints
   OPEN  electrical   fail slew/func/SS: 330 pins over; worst u_slots.g_slot[0].g_byte[43].data[3]/D 0.6728 ns (at most 0.32)
                      fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ... scan_out[3]
   OPEN  clocks       fail slew/func/TT: 75.704 ps (at most 60), write_line[357]/CLK; 6 of 10246 pins over
   FAIL  record       fail wire_length_um: 6.2232e+05, recorded as 6.4059e+05 (within 1.28e+04)
   SIGNOFF FAIL wcc_bank (not signed off): 24 passed; failed: routing, record; open: slack, clocks, electrical

DRC (the deck), LVS, IR drop, power, the gate simulation (24 runs), equivalence, the RTL comparison, crossings, mutants, coverage and the bench pass on this database. The tag SRAM's read-modify-write path is not among the setup misses. The scan_out ports are driven straight by the chains' last flip-flops, since the scan stitch ends each chain on its port after the flow has buffered the ports; that is what the port check found after ``bank-chain-3``'s round 5 as well. The clock pins over the limit hang on the leaf net ``clknet_leaf_3_clk_regs`` (21 flip-flops around (45 to 53, 86 to 92) um and data SRAM 2's clock pin), not on a branch net.

ECO round 2 (``bank-eco-round2``) read that extraction at setup -79.9 ps (21 endpoints) and hold -40.7 ps at FF (1,199 endpoints), with 327 slew misses. It routed afresh the clock net ``clknet_3_4__leaf_clk_regs`` (27.7 um outside its pins' box) and ``tag_row[159]``, and moved the tag SRAM's clock pin to its leaf's parent net. Its slew repair cleared the slew misses on its estimate, the threshold voltage swaps took setup to +8.1 ps, and the hold repair to +3.0 ps at FF, +11.2 ps at SS and +7.3 ps at TT; it buffered the four scan_out ports after the hold repair. The legalization then stopped with a segmentation fault in the global router's incremental mode (``GlobalRouter::addDirtyNet``, on a net made after the global route), so the port buffers now go in before the repair session's global route (commit 241ae92), and round 2 started again under its new key.

The second round 2 ran its repair to the same figures (setup +12.1 ps, hold +3.0 ps at FF, 1,672 cells new, resized or moved, 3,395 nets changed). Its route left 6,580 violations after the first pass (21.9 min), 3,213 after the second and 4 after the eighth (48.5 min); the two resumes, with the wires of the nets in the violations taken up, ended with 1 violation, a short between ``sram_mask[7]`` and ``net12626``, and the stage stopped after 2 h 3 min. No database of round 2 is written, and nothing after it has run.

Top, run ``top-tall-12``
------------------------

The top's stages from synthesis ran on views written from ``bank-chain-6``'s global route (``make bank-views-grt``, one corner a session), 4 threads, flow of commit b4738b8. Synthesis, the floorplan, placement, the tree and the global route took 1, 6, 23, 17 and 54 min. The repair after placement ends at +0.2 ps, the tree stage at +0.3 ps with 4,781 hold buffers, and the global route's two repair rounds, each of which had to legalize every cell (DPL-0036 on the new cells alone), read::

   post-route repair before: setup -283.4 ps at SS, hold -74.7 ps at FF and -6.4 ps at SS, 161 setup and 278 hold endpoints miss, 576 slew and 0 capacitance misses
   post-route repair after round 1: setup -209.6 ps at SS, hold -10.1 ps at FF and 2.2 ps at SS, 92 setup and 40 hold endpoints miss, 331 slew and 0 capacitance misses
   post-route repair after round 2: setup -116.2 ps at SS, hold -16.6 ps at FF and -0.2 ps at SS, 151 setup and 47 hold endpoints miss, 375 slew and 0 capacitance misses

``top-tall-11`` read -70.4 ps on views of ``bank-chain-3``'s global route. Its worst paths have not been read in this run.

Bank, run ``bank-chain-7``
--------------------------

The bank's stages from an empty build folder on a new machine, on the RTL of commit 3e596af and the flow of commit 91866f8, with the top's stages on 4 threads beside them from the global route on. Synthesis gives 38,831 cells.

The tree stage now gives each SRAM clock pin a buffer of its own. An SRAM's clock pin loads 25 fF, as much as about 45 registers, and in ``bank-chain-6`` data SRAM 2's pin hung on the leaf net ``clknet_leaf_3_clk_regs`` with 21 flip-flops, 6 of which read 75.7 ps of clock slew at TT against 60 ps. Each pin now takes a copy of its nearest leaf's buffer (BUFx24), fed from that leaf buffer's input net and placed 3 um outside the SRAM beside the pin, so it sits one buffer below the same branch as the leaf's registers. The tag SRAM (``BANK_CTS_MACRO_EARLY``) takes its buffer's input one level higher, about a buffer earlier than its leaf's registers: the useful skew that ECO round 2 used to give it by moving its clock pin to the leaf's parent net, for the tag compare into the data and mask SRAMs' addresses. The tree's and the global route's repairs now see it, and round 2 moves no clock pin. The stage made 6 such buffers, moved 43 trunk buffers away from the SRAMs and 9 registers off branch nets, and its repair inserted 1,387 hold buffers and ended at setup 0.0 ps and hold -16.7 ps on the placement estimate (284 s).

The global route's repair took setup from -334.2 ps (595 endpoints) to -58.4 ps on 4 endpoints at ``g_quarter[0].u_data.u_macro/addr_in[0]``, with no overflow (14.9 min). On the global route's parasitics after it, the flow's report reads -10.0 ps at ``u_slots.g_slot[1].g_byte[40].data[0]``: the net ``place8160`` drives that bit of all four slots from one BUFx6f, 55.5 fF, and its estimate gives 361.5 ps of wire delay and 1,083 ps of slew at the loads.

The detailed route ended with 0 violations after 12 passes (22,849, 4,314, 3,073, 129, 18, 6, 6, 5, 5, 5, 4, 0) in 1 h 2 min on 11 threads. The threshold voltage ECO read setup -90.5 ps (444 endpoints) and hold -93.2 ps at FF (4,355 endpoints) before its swaps, and setup -8.8 ps on 1 endpoint after them (SLVT 5.53% of cells); hold stayed at -93.2 ps. The worst hold path runs from ``req_data[105]`` into ``u_queue.g_entry[0].data[105]`` (-85.8 ps at FF): its capture clock spends 90.1 ps in the stage into ``clkbuf_1_1_0_clk``. The tree's root net ``clknet_0_clk``, whose three pins lie within x 110.6 to 130.3 um and y 77.0 to 108.8 um, was routed out to x 151.1 um and y 148.3 um, 39.3 um outside its pins' box, as in ``bank-chain-5``, although its buffer stood at (130.3, 83.5) um, where the keep-out had put it in ``bank-chain-6`` as well. The global router's detour of the root net is not yet mended at its cause; the ECO rounds route such nets afresh.

ECO round 2 read the sign-off tool's extraction at setup -50.1 ps (318 endpoints), hold -33.7 ps at FF, -15.1 ps at SS and -25.5 ps at TT (486 endpoints) and 200 slew misses, with the three stray clock nets ``clknet_0_clk`` (39.3 um), ``clknet_0_clk_regs`` (11.7 um) and ``clknet_3_4__leaf_clk_regs`` (15.6 um) on the global route's estimate. Its slew repair cleared the slew misses, the threshold voltage swaps took setup to +6.8 ps, and the hold repair (28 hold buffers) took hold to +3.0 ps at FF, +10.1 ps at SS and +6.3 ps at TT on its estimate; it buffered the four scan_out ports. It changed 981 cells and 1,991 nets (``bank-chain-6``'s round 2: 1,672 and 3,395). Its route left 5,605 violations after the first pass (30.0 min) and 2,117 after the second, when the round's 55 minute limit stopped it. The first pass took 30.0 min against 21.9 min in ``bank-chain-6``'s round 2, which changed more nets; an own clean-clone CI run shared the machine for its first nine minutes, and the cause of the rest is not known. The first resume, which also takes up the nets beside each violation, compared every guide of the block with every one of the 2,117 windows on one thread and was stopped after five minutes; commit af9220f bins the windows and takes up no net beside them after more than 100 violations, and the resume ran again by hand (the two resume steps of ``bank-eco-route-resumed``, then ``bank-eco-final``), so the stage ``bank-eco-round2`` stores no key for this database.

The resumes as the chain runs them start from a route's database and take up every net in its violations, and each then begins with a first pass over the whole block, as long as the round's first: after a stop with thousands of violations that repeats the work that the time limit cut short. The route therefore went on by hand from the database with 2,117 violations, with no wire taken up, on 12 threads and with the time limit raised to 150 min (``make bank-eco-route BANK_ECO=2 BANK_ECO_ROUTE_INPUT=6_eco2_resumed.odb`` with ``BANK_ECO_ROUTE_2`` given on the command line). It read 1,802 violations after its first pass (5.2 min) and 1,576 after its second (16.1 min), and its third pass stopped with DRT-1231, a pin without an access point (``u_queue.g_entry[1].data[382]/D``, net ``net497``, which the ECO had not touched). The script retries that error only in its first pass, so nothing was saved. The same continuation with ``net497``'s wire taken up read 1,802, 1,560, 20, 2, 2 and 0 violations after six passes in 24.2 min, and ``bank-eco-final`` wrote the round's database, GDS and extraction. The stage ``bank-eco-round2`` stores no key for it, since its steps ran by hand.

On the flow's extraction of that database (``6_eco2_check``) the block reads setup -46.0 ps on 8 endpoints, hold -38.6 ps at FF on 596 endpoints and -13.2 ps at SS, and 30 slew misses, against +6.8 ps and +3.0 ps on the repair's estimate. The root net now runs inside its pins' box (27.7 ps into ``clkbuf_1_1_0_clk`` at FF). The worst hold paths, ``u_queue.g_entry[2].data[503]`` into ``write_line[503]`` and the merge line registers, are captured behind ``clkbuf_leaf_12_clk_regs``, whose stage takes 95.2 ps at FF: its input net ``clknet_3_4__leaf_clk_regs`` (45.9 fF) runs from its driver at (130.3, 88.3) um, east of the tag SRAM, to leaf buffers on both sides of it, at x 120.6 to 122.1 um and at x 72.5 to 88.8 um. The tree builder had put that buffer and two others at x 122.1 um beside the SRAM's pin edge, and the keep-out moved them 8 um further east, away from the western leaves. One branch of the tree spans the tag SRAM, and the repair's estimate of it was about 60 ps short at FF.

Sign-off of round 2's database (run ``wcc_bank_c7_eco2``, a copy of ``1_2_yosys.v`` and ``6_final.*`` in a folder of its own, 3 jobs) had not ended when this record was written, 48 minutes in, with the DRC deck running. The classes it had reported::

   PASS  lock, placement, size, structure, grid, design, lvs, crossings, equiv, rtl, parasitics, corners, power, bench, coverage, macros, ir
   OPEN  electrical   fail slew/func/SS: 31 pins over; worst u_slots.g_slot[0].g_byte[43].data[3]$_DFF_P_/D 0.4183 ns (at most 0.32); 4 pins at TT and FF
   OPEN  slack        fail setup/func/SS: -0.047308 ns, merge_word[2]$_DFF_P_/QN to u_response.rsp_data[2]$_DFF_P_/D; 9 of 21635 endpoints miss
                      fail hold/func/TT: -0.026 ns, write_line[466]$_DFF_P_/QN to merge_line[466]$_DFF_P_/D; 41 endpoints
                      fail hold/func/FF: -0.041634 ns, u_queue.g_entry[2].data[503]$_DFF_P_/QN to write_line[503]$_DFF_P_/D; 311 endpoints
   FAIL  routing      fail pending/*: nothing fails under the pending row wcc_bank:routing: remove the row

The routing check itself passes: the layout has no router violation, and the only failing item is the pending row for the short of ``bank-chain-6``, which is now removed. The scan_out ports pass the port check (electrical passes every item but slew). The clock pin slew, DRC, gate simulation, mutants and record were not reported, so nothing is said of them here.

Top, run ``top-tall-13``
------------------------

The top's stages from synthesis on views written from ``bank-chain-7``'s global route (``make bank-views-grt``), 4 threads, flow of commit 91866f8, beside the bank's detailed route. Synthesis, the floorplan, placement, the tree and the global route took 3, 9, 40, 24 and 58 min. Placement ends at 0.0 ps, the tree stage at -13.8 ps and hold -2.4 ps on the placement estimate, and the global route's two repair rounds at::

   post-route repair after round 2: setup -107.3 ps at SS, hold -13.9 ps at FF and -4.3 ps at SS, 34 setup and 77 hold endpoints miss, 317 slew and 0 capacitance misses

The worst endpoints on the global route's parasitics are ``u_bank0/rst_n`` (-107.3 ps: the core reset synchronizer's output, launched on the west channel's clock tap behind 13 delay buffers, across the die to bank 0), the output ``host_req_ready`` (-62.1 ps), ``u_arbiter.host_rsp_data`` registers (-31.5 ps and lower), ``u_bank1/rst_n`` (-30.2 ps) and ``u_flush.bank_done[0]`` (-25.4 ps).

What is open
------------

- No bank layout of the repaired RTL is signed off. ``bank-chain-7``'s ECO round 2 routed clean (continued by hand) and reads setup -46.0 ps and hold -38.6 ps at FF on the flow's extraction; its sign-off (``wcc_bank_c7_eco2``) had not ended when this record was written, and of what it reported, slack (setup -47.3 ps, hold -41.6 ps at FF) and slew (31 pins) are open. Rounds 3 to 5 and the views have not run. The chain's resume, which takes up every net in the violations and starts over with a whole-block first pass, suits a route that a few violations stopped, not one that its time limit stopped with thousands, and a DRT-1231 in a later pass stops the route without saving it.
- A branch of the register tree spans the tag SRAM (``clknet_3_4__leaf_clk_regs``, 45.9 fF), and the keep-out moves trunk buffers straight out from the SRAM, not toward their loads.
- The global router takes the tree's root net far outside its pins' box (``bank-chain-5`` and ``bank-chain-7``; in ``bank-chain-6`` a leaf net of the register tree); the ECO rounds route such nets afresh, but the detailed route and the threshold voltage ECO run on the stray net, and the hold repair of round 2 works from its global route estimate.
- The top reads -107.3 ps on its global route on views of the bank's global route (``top-tall-13``), worst at the core reset synchronizer's output into bank 0's ``rst_n``; it is to be placed again on ``make bank-views`` of the bank's last round, and its detailed route stays open (Top routing 8).
- Neither level has been signed off on the repaired RTL.
