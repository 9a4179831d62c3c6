Layout of the repaired RTL
==========================

The RTL changed after its freeze at commits d442770 and 25115ea (RTL freeze, Changes after the freeze), so both levels were laid out again from synthesis under their stage keys, on one machine and in one session: the bank's stages of ``make signoff`` in run ``bank-chain-2`` and the top up to its global route in run ``top-tall-10``, on views written from ``bank-chain-2``'s global route (``make bank-views-grt``). The flow scripts and settings are those of commit c22a515 at both levels, and the top's constraints take the SRAM and sensor check derate of commit d442770.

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

Top, run ``top-tall-10``
------------------------

Synthesis, the floorplan and placement took 2 min, 8 min and 19 min (global placement 20 min). The placement repair ended at +0.1 ps (``top-tall-9``: -24.8 ps), the tree stage at -45.7 ps with 4,525 hold buffers (``top-tall-9``: -21.9 ps and 4,398), and the global route stage, with its two repair rounds, took 1 h 20 min at 5.2 GB with no overflow::

   post-route repair before: setup -283.0 ps at SS, hold -73.6 ps at FF and -6.7 ps at SS, 164 setup and 207 hold endpoints miss, 552 slew and 0 capacitance misses
   post-route repair after round 1: setup -90.2 ps at SS, hold -19.6 ps at FF and 0.8 ps at SS, 65 setup and 32 hold endpoints miss, 351 slew and 0 capacitance misses
   post-route repair after round 2: setup -32.0 ps at SS, hold -4.6 ps at FF and 6.0 ps at SS, 2 setup and 3 hold endpoints miss, 251 slew and 0 capacitance misses

These figures rest on the bank's views from ``bank-chain-2``'s global route, whose own timing misses by far more than the signed-off bank's, so they are estimates for the top's own paths only. The top's synthesized netlist passes ``check-apb-reset`` and every run of the sign-off tool's gate simulation (``gatesim_top14``). No detailed route of the top was started: its first pass needs about 31.6 GB beside the bank's route.

What is open
------------

- The bank on the repaired RTL misses setup by about 100 ps on its own repair's estimate after ECO round 2, against +11.6 ps in ``bank-chain-1``. The causes found are placement ones, the merge logic split into two clusters and the array address tree's detour, and neither is for the ECO rounds, whose settings were made for a block that missed by a few picoseconds. The next step is the bank's placement of the merge and tag compare logic.
- Round 2 ran with the clock move to a sibling branch and with a rip-up that failed on the supply nets. Both are mended in commit de8e586, which no round has run with yet.
- Neither level has been signed off on the repaired RTL.
