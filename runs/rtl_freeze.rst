RTL freeze
==========

The RTL was frozen at commit 4181fa4. Every layout, sign-off run, flat timing run and own check of the first full pass, and every layout up to run ``bank-chain-1`` and ``top-route-16``, was built from it. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and it starts both levels' layouts again from synthesis. The changes after the freeze are listed at the end.

Changes before the freeze
-------------------------

The RTL was written at commits 2d56562 (bank, four eviction slots after trial synthesis) and 67aa21b (top), with the bench and its reference model. These changes followed, each for a measured reason.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f2a03c9
     - Router decode registered, response arbitration split, staging read pipelined, media port one line every two cycles
     - The top's first mapping with ideal clocks had -873 ps of setup slack; after the change -44 ps, and the response arbiter fell from about 13,000 to 6,000 cells.
   * - 8493fef, 6ef7354
     - Clock gates on the storage registers of both levels (289 in a bank, 193 at the top), and a channel stage on each outer bank's links
     - The top synthesized to 58,769 cells, over its synthesis limit of 48,000, and the bank to 56,507. After the change they took 42,838 and 38,564. The outer banks' links cross an inner bank, the risk named in the specification, and the channel stages retime them beside the bank (Clock gating of the storage registers).
   * - a9971a3
     - Wear table's pending-increment sums written as a generate loop
     - Icarus 13 could not compile the old form, so the four-state reset check could not run.
   * - 4181fa4
     - No reset on the register read data register
     - Its synchronous reset put the core reset's high-fanout net ahead of the longest placed path of ``top-place-3`` (-65.3 ps); ``top-place-4`` placed the top at -10.3 ps.

Reports of the first full pass
------------------------------

The reports of the first full pass were read for anything that the RTL must answer. None calls for a change to it.

.. list-table::
   :header-rows: 1

   * - Report
     - Finding
     - Answer
   * - Bench, coverage, mutants (sign-off runs in CI)
     - Every bench run passes, coverage is 100% of lines and 99.48% of branches at the top and 100% and 100% in the bank, mutants 29/30 and 19/20 at the top and 28/30 and 20/20 in the bank
     - The four surviving mutants change no value at the top's ports (Testbench).
   * - Gate simulation (``wcc_top_s8r1``)
     - The reset test fails on both netlists in scan mode
     - The simulator leaves one net of the reset bypass at its start value (Gate simulation of the reset in scan mode). The netlist and the RTL are right, and an own check reads the step on the netlist.
   * - RTL comparison (``wcc_top_s8r1``)
     - 73 RTL and 70 netlist registers without a partner, and the registers that read them not proved
     - The equivalence check between the final and the synthesized netlist passes, and every other gate simulation run passes. The unmatched registers are the link valid bits (``pin_req_valid`` in the RTL, which gathers the router's and both channel stages' valid bits, ``u_router.req_valid`` and ``u_channel0.bank_req_valid`` in the netlist) and the staging buffer's free-row one-hot vector. Why the sign-off tool's matching fails on them is not found, and the item stays open.
   * - Flat timing (``top-route-8``)
     - Setup -882.0 ps on the configuration broadcast ``u_core_regs.busy_penalty`` into bank 3, hold -161.7 ps on bank 2's eviction mask
     - The broadcast had no buffer on the first-pass route; the repair on the global route's parasitics buffers it (``top-route-9``). Hold is repaired with delay cells. Both are layout work.
   * - Detailed route (``top-route-8``, ``top-route-9``)
     - 64,652 and 70,341 violations after the first pass, in the top region's middle
     - The region's size and the outline's height, studied next as floorplan work.
   * - Clock pin slew, port register skew, static IR drop (``wcc_top_s8r1``)
     - 195.7 ps against 60 ps, 64.6 ps against 58.8 ps, 5.84% against 2%
     - The clock tree and the grid.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - d442770, 25115ea
     - Each bank queue entry queued, or arriving, while the bank's halt is up is marked and answered ``HALTED`` without issue, also after the halt ends; the router marks a request accepted or held while halted the same way. The APB side takes ``rst_n`` through a two flip-flop synchronizer that the APB reset leaves alone, clears ``cross_req`` while that copy is up, and drives ``apb_pslverr`` and ``apb_prdata`` from registers only.
     - With responses stalled, writes queued in bank 1 during a ``CTRL.FLUSH`` executed after the flush and answered ``OK`` while their lines stayed in the cache (bench run ``held``: 12 errors on the RTL of 7219864, none after). The APB state machine and outputs took the core reset's asynchronous assertion through different cones, so one access could both fail and be performed after the reset (own check ``check-apb-reset``: 39 data pins and 33 outputs on the synthesized netlist before, none after).
