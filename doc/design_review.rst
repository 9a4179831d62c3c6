Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the design's own hazards. A second reading of the plan found six more cases. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Test names are the testbench's runs (``+test=NAME``) and the protocol models of the Protocol models page.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A miss picks dirty victim V. A write to V two cycles later finds V in neither the array nor a slot, allocates a second copy, and a later merge into the old copy is lost.
     - serious
     - The tag cycle reserves the slot, loads V's address and writes the new tag row at its end, so the next request matches the slot.
     - Pipeline model. Run ``hazard`` (writes and reads right after the miss that evicts a victim).
   * - A write merges into a slot in the same window in which the top takes it. The write is acknowledged but its bytes left with no line.
     - serious
     - A slot takes no merges once it is offered, and is offered only when no write in the data or merge stage targets it.
     - Message model. Run ``hazard`` (writes swept 0 to 23 cycles after the miss that evicts their line).
   * - A write two cycles after its read collides with the next request's read of the same single-port SRAM.
     - serious
     - Writes go three cycles after the read, on the other phase, and the merged line is forwarded one deep.
     - Pipeline model. Run ``hazard`` (back-to-back writes to one line and to alternating lines).
   * - With two credits an outer bank behind retiming stages takes one request in three cycles, and random traffic gives 0.77 accepts a cycle.
     - serious
     - Four queue entries and four credits per bank, and a returned credit is usable in the cycle it arrives, so an outer bank behind its channel stages still takes one request every two cycles.
     - Run ``workload`` (``host_accepts_per_cycle`` at least 0.95). Run ``latency`` (outer banks 0 and 3 at one request every two cycles).
   * - A slot stays occupied until the media accepts its line, so staging holds at most 4 x ``EVICT_SLOTS`` lines and banks stall with rows free.
     - serious
     - A slot is freed when the top takes its data, and its address moves to a 16-entry staged list, against which reads and atomics wait.
     - Run ``staging`` (all partitions busy until staging holds 64 lines, then drain).
   * - A staged copy of Y is read out of staging as its partition frees, a newer copy finds the FIFO empty, bypasses and reaches the media first.
     - serious
     - A staged line counts as queued until it is in the media output register.
     - Message model (per-address order). Run ``order`` (the same addresses through staging and bypass under busy runs of 1 to 12 cycles), and the media monitor in every run.
   * - A write accepted inside the halt window lands on a set that the sweep has already passed, and the flush reports done with it still held.
     - serious
     - A bank sweeps only once its pipeline is empty and it issues nothing more, and requests still queued are answered ``HALTED``.
     - Pipeline model (sweep after issue). Run ``warn`` (warning at every offset of a 24-write burst, from its first accept until every write has answered, on both bank phases and while the port stalls, with the media checked against every ``OK`` write and every touched line read back empty after the flush).
   * - The wear SRAMs power up unknown, so victim scores and then ``media_wr_valid`` go unknown.
     - serious
     - The top clears all 1,024 counts after ``rst_n`` before ``host_req_ready`` rises.
     - Four-state reset simulation. Runs ``latency`` (first request in the first cycle of ``host_req_ready``) and ``reset``.
   * - A request held in the router after a warning has no path to the host, so its tag never completes.
     - serious
     - The router's response register is a fifth requester of the response arbiter.
     - Run ``warn`` (request held in the router at the warning).
   * - ``rst_n`` falls just after an edge, and a synchronously reset ready accepts and then drops a request.
     - serious
     - Port handshakes are gated by the raw reset, and the APB side ends a pending core access with ``apb_pslverr`` once its two-flop copy of ``rst_n`` shows the core in reset (Interface, Resets).
     - Run ``reset`` (each reset at several points of a cycle, ``rst_n`` in each cycle of a core-register read and write, ``apb_rst_n`` in each cycle of a core-register write).
   * - The top is about 22,000 cells, not 16,000, because of the staging buffer's flip-flops.
     - serious for the budget
     - The corrected estimate is carried, and ``EVICT_SLOTS`` stays tied to the bank.
     - First synthesis of each level, recorded in the runs table.
   * - The bank's IR run feeds its straps along their whole length and the top's run stops at the via stacks, so the strap drop between stacks counts at neither level.
     - serious
     - Via stacks stand on a fixed grid, and the bank's IR run takes those points as its sources.
     - Sign-off ``ir`` check of the bank with those sources, and the top's.
   * - The latency table put the data read and the merge in one cycle.
     - minor
     - Recounted, see the Latency section of the specification.
     - Run ``latency`` (``write_ack_cycles`` at most 12, a sign-off goal).
   * - After a warning the host stops taking responses. The response registers fill, the bank pipeline stalls, the sweep never starts, and acknowledged lines are lost.
     - serious
     - A bank issues a request only when its response queue has room for it, so the pipeline never stalls on the host. Queued requests are answered ``HALTED`` without entering the pipeline, and the sweep starts once the pipeline is empty.
     - Runs ``warn`` and ``flush`` (``host_rsp_ready`` held low during the flush).
   * - A request in a channel retiming stage when the halt arrives is neither in a bank nor in the router, and is dropped or lands behind the sweep.
     - serious
     - A request in an outer bank's channel stage enters the bank's queue at the third edge after the halt register rises, and the bank sees the sweep at the fourth edge at the earliest. A request that reaches a halted bank is queued and answered ``HALTED``, and never issued.
     - Run ``warn`` (request in flight to a bank when the halt arrives).
   * - A read reaches the tag stage while its line's slot is offered but not yet taken. It is in no held slot and no staged entry, so the read answers from the older media copy.
     - serious
     - Reads and atomics wait on any occupied slot, held or offered, and on staged entries. Only writes look at the held state.
     - Message and pipeline models. Run ``hazard`` (reads while all banks are evicting).
   * - The top's IR run sees each bank as an abstract with no current, so 24 SRAMs and about 88,000 cells are charged to no level above the bank's via stacks.
     - serious
     - The top's IR run loads each bank's via stacks with that bank's total power from the sustained workload.
     - Not built yet: the top's sign-off ``ir`` run.
   * - Lookups to one wear SRAM every cycle starve the increments, so media dispatch stalls and a read waiting on a staged line hangs.
     - serious
     - When the increment queue is full, increments take the SRAM port and host intake pauses, so dispatch resumes within a bounded number of cycles.
     - Run ``wear`` (every request to one wear SRAM while media writes complete, with a read waiting on a staged line).
   * - The warning falls in the middle of a sweep. If the halt follows the level, swept sets become dirty again; if it is latched, there is no way to resume.
     - serious
     - The warning is latched until ``CTRL.RESUME`` after the flush is done and the warning is low.
     - Run ``flush`` (warning falls mid-sweep, every ``RESUME`` rule, a second warning while latched).

Review after the first full pass
--------------------------------

The first full pass took the top to GDS on the retired 175 um outline with one detailed routing pass. The cases below were found in its runs and worked against the revised plan. Each row gives the run that settles the case, or open where none does yet.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The core register block followed its crossing to the APB slave into the west strip, and its configuration outputs crossed the whole die. Flat timing gives setup -882.0 ps at SS from ``u_core_regs.busy_penalty[4]`` to ``u_bank3/busy_penalty[4]``.
     - serious
     - The core-side register block is placed north of the top region's middle and held there through global placement, so that no configuration register drives a bank across the die. The APB half stays in the west strip.
     - Placement of ``top-tall-2``: the block stands at x 436 to 452 um, y 137 to 151 um. Flat timing (``make flat-timing``) on the first routed top of the 908 x 227 um outline is open.
   * - The warning's synchronizer was placed in the west strip, so the asynchronous wire from ``u_sensor/warn`` crossed the die through three repeaters (971 um, 686.2 ps at SS). The sensor's views give ``warn`` no arc, and the wire was taken to be untimed. In fact OpenSTA starts the path at the pin of the ``set_max_delay`` (with warning STA-1554), and sign-off reports +468.5 ps on it, but nothing kept the wire short.
     - moderate
     - The synchronizer is locked in the first rows north of the sensor's halo. The own check ``check-warn-wire`` times every path from the pin against the constraint and fails if the first flop is more than 30 um from the pin.
     - ``check-warn-wire`` fails on ``top-route-8`` (first flop 895.5 um away) and passes on a copy with the flop moved beside the sensor (18.4 um). Open on a routed top with the new placement.
   * - The top's tree balanced each bank's clock pin to the bank's insertion delay under one wire estimate and was timed under another. The tree stage reported the bank clock pins at 282.6 to 290.6 ps, the global route's parasitics put them at 268.3 to 322.9 ps, and flat timing gives hold -161.7 ps at SS across a bank boundary (``u_bank2/u_slots.evict_mask[0]`` to ``u_evict.taken_mask[0]``).
     - serious
     - The tree is balanced against each bank's internal insertion delay from the bank's routed tree, and the tree stage, the repairs and sign-off estimate clock wires alike.
     - Open. Flat timing and sign-off's port skew on the next routed top.
   * - The top's grid drops 5.84% on ``VDD`` at ``u_wear.u_sram3`` and 5.30% on ``VSS`` at ``u_bank0``, against its 2% share of the core rails' 3%.
     - serious
     - The grid is reworked for the 4:1 outline (M9 straps within the width limit, bumps on a 25 um row pitch, a grid over the wear SRAMs), the top lands its grid on every bank strap at mid-height, which the bank's IR run takes as sources too, and the top region's rows get an M5 strap pair at each end that lies more than half the pitch from a strap.
     - Runs ``top-grid-1`` to ``top-grid-3``: 1.30% on VDD and 1.52% on VSS, on the first detailed pass of the 4:1 outline with its grid built again. Open until a layout routed with this grid passes sign-off's check.
   * - Sign-off's RTL comparison of the top matches registers badly: 3,463 of 15,896 register next states, 52 SRAM inputs and ``host_req_ready`` are not proved, and 73 RTL and 70 netlist registers find no partner (``u_staging.free_row`` among them). The final netlist equals the synthesized one, so the gap lies between the RTL and synthesis.
     - serious
     - Synthesis merged registers with equal inputs, and the tool's pairing of merged registers depended on the time it got. The top's synthesis now keeps every register (``flow/wcc_top/synth_registers.tcl``).
     - The check passes on the synthesized netlist after the scan swap, alone and slowed (run record RTL comparison of the top). Open until a whole run passes on a layout built with the setting.
   * - The reset test of sign-off's gate simulation fails in scan mode on both netlists, and its pending row blames the tool's simulator (``tool:``). A small bench with the same gates and ports did not repeat the fault, so the simulator's fault is not shown by itself.
     - moderate
     - The own check ``check-scan-reset`` reads the same step on the final netlist in Icarus, with the kit's cell models.
     - ``tests/cases/verilator_gate_vif/run.sh`` repeats the fault on six cells outside the design: a net that reads only ports driven through a virtual interface and feeds a clock gate's enable keeps its start value. ``check-scan-reset`` now reads the final and the synthesized netlist.
   * - The bank's routed repair sizes cells on sign-off's parasitics and then routes the whole block again, which moves the wires that the sizing relied on. Setup was -46.8 ps as predicted and -93.7 ps after the new route (``bank-route-6``), and +10.4 ps against -432.6 ps in ``bank-route-5``.
     - serious
     - The threshold voltage ECO, which moves no wire, follows the repair. The routed ECO (``flow/scripts/routed_eco.tcl``) then repairs on sign-off's parasitics and routes only the nets it changed, in rounds, each from the sign-off extraction of the round before; threshold voltage swaps, which keep every wire, take the last picoseconds.
     - ``bank-route-6`` (-32.6 ps after the ECO, ``wcc_bank_s9r``); rounds 2 to 5 end at setup +1.6 ps and ``SIGNOFF PASS`` (``bank-route-11``, ``wcc_bank_s12_eco5``, run record Bank routing 9). Rounds 2 to 5 are keyed stages of ``make signoff``; the chain has not been run from a clean checkout.
   * - The flow decided whether a stage was current from file dates. A changed clock hook or a setting on the command line did not run the stage again, and a touched file under the flow's folders ran the floorplan and placement again without need.
     - moderate
     - Each stage is keyed on a checksum of its input files, settings and tool versions and of the key of the stage before it, so that a stage runs again exactly when one of them changes.
     - Run record Stage keys: a checkout laid anew skips current stages, a content change redoes the stage and every later one. The bank's ECO rounds are keyed stages (``bank-eco-round2`` to ``bank-eco-round5``).
