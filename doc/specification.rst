Specification
=============

The write-combining cache (WCC) sits between the host-link controller and the 16 media partitions of a storage-class-memory controller. Host writes and 64-bit atomics merge into 1,024 power-protected 64-byte lines held in four banks, so that hot lines stay off the media. Lines leave for the media through a 64-line staging buffer, chosen by wear, age and partition busy state. A power-fail sensor at the east end halts intake and starts a flush of every held line.

The design is built in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks. It has two levels: the bank partition ``wcc_bank``, hardened once and placed four times, and the top ``wcc_top``. What is seen at the ports and registers is given in the Interface page, and the bank's own ports and link rules in the Bank partition page.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - Request queue
     - bank
     - Four entries from the top, one request issued every two cycles
   * - Tag stage
     - bank
     - 64x256 tag SRAM read, 4-way compare, eviction-slot and staged-list match, victim score
   * - Merge stage
     - bank
     - Byte merge of 512 bits with one-deep forwarding, atomic ALU (64-bit add, swap, compare)
   * - Eviction slots
     - bank
     - ``EVICT_SLOTS`` lines of data, mask and address. Writes merge into a held slot
   * - Staged list
     - bank
     - Addresses of up to 16 of the bank's lines that wait in staging or in the media port
   * - Response and eviction ports
     - bank
     - Registered outputs to the top
   * - Request router
     - top
     - Host intake, legality check, bank decode, four credits per bank, halt gating, ``HALTED`` and ``ERROR`` answers
   * - Channel stages
     - top
     - One register stage in each direction on the links of the outer banks, in the channel beside each
   * - Response arbiter
     - top
     - Four banks and the router into one host response port, round robin
   * - Eviction scheduler
     - top
     - Four eviction ports into staging or straight to the media port, per-partition order
   * - Staging buffer
     - top
     - 64 lines, data in two 64x256 SRAMs, address, mask and owner in flip-flops
   * - Wear table
     - top
     - Four 256x32 SRAMs of 32-bit saturating counts, one lookup per request, one increment per media write
   * - Flush sequencer
     - top
     - Halt, sweep of every bank, done detection
   * - Registers
     - top
     - APB completer, control, status, weights, counters, sensor control, clock-domain crossing

Each bank holds four ``fakeram_256x128`` data SRAMs (one 128-bit quarter of every line), one ``fakeram_256x64`` dirty-mask SRAM and one ``fakeram7_64x256`` tag SRAM (one row per set, 64 bits per way). The top holds four ``fakeram7_256x32`` wear-table SRAMs and two ``fakeram7_64x256`` staging SRAMs, 30 SRAMs in all. Every SRAM sits behind a wrapper module, as do the synchronizers and the clock gates. No SRAM has a write mask, so the bank reads, merges and writes back whole lines.

A tag row holds, for each way, the 38-bit tag in bits 37:0, the valid bit in bit 38, the 8-bit wear estimate in bits 46:39 and the 8-bit age in bits 54:47. The remaining bits are 0.

Bank pipeline
-------------

A bank issues one request every two cycles. The tag SRAM is read on even edges and written on odd edges. The data and mask SRAMs are read on odd edges and written on even edges, three cycles after their read. The stages are given in the Bank partition page.

The request behind a writer reads the same row before the write lands, so it takes the merged line from the merged-line register in place of the SRAM data. The request after that reads once the write is done, so forwarding is one deep. The forwarding match is computed in the tag cycle and registered, and its select fans out over 576 multiplexers in the data cycle. After placement the bank's longest paths run from the tag SRAM's read data through the compare and victim choice to the data and mask SRAM addresses (run ``bank-route-1``).

The victim score has one adder per way and compares the six pairs of ways side by side, so that the choice takes one compare level after the adders. A two-level compare tree, as in Area-Efficient Reconfigurable Pooling Hardware, section II, cost 157 ps more in the tag cycle, which rides the SRAM read.

On a miss that evicts a valid victim, the tag cycle reserves a free slot, loads the victim's address and writes the new tag into the row. A request right behind therefore misses the array and matches the slot. The victim's data and mask follow into the slot in the merge cycle. A miss with no free slot is replayed from the queue.

A slot is held from its reservation until it is offered on the eviction port. Writes merge only into a held slot. A slot is offered only on an even edge, once it is filled, and oldest reservation first. Slot fills and merges land at the end of the merge cycle, an odd edge, so at the even edge of an offer only the request in the data stage can still owe the slot a write, and the offer waits while that request targets it. Reads and atomics wait on any occupied slot, held or offered, and on any staged-list entry of their address, until the media port has accepted that line. A write to an offered or staged line allocates a new line in the array. These rules keep the newest copy of every byte visible to reads and are model-checked (see the Protocol models page).

The bank writes each response into a response queue in the merge cycle, and issues a request only when the queue has room for every request in flight. The pipeline therefore never stalls on the host, which lets a flush finish while the host takes no responses.

Top
---

The request router registers every host request next to the north pins and, in the next cycle, passes it to its bank's queue through one shared link register, against four credits per bank. A returned credit can be spent in the cycle it arrives. The wear table is read when the request enters the link register, and the region's wear estimate follows the request one cycle later.

The links of the outer banks (0 and 3) cross an inner bank, and a placement trial showed that this wire and the logic at the top's end do not fit in one cycle. Each outer bank's link therefore passes a register stage in the channel beside the bank, in the instances ``u_channel0`` and ``u_channel3``. The request, its wear estimate and the returned credit are delayed by one cycle each. Responses and evictions enter a one-entry stage, which takes a line from the bank whenever it is empty or is emptied in the same cycle. Its ready to the bank is therefore the OR of its own valid flip-flop and the top's registered ready, which is a promise to take the held line. A stage empties only by a transfer to the top, so a bank's responses and evictions keep their order, and a line held in a stage is still in its bank's staged list. Four credits cover the longer credit loop, so an outer bank still takes a request every two cycles. An outer bank's write acknowledgement takes the whole 12 cycles (see Latency), which leaves no room for the two-beat fallback.

ASAP7 has no flip-flop with an enable, so wide register groups load through clock gates. In each bank they are the request queue entries (the request fields and the wear estimate that follows a cycle later), each eviction slot's byte lanes and address, the offered line register, the staged list and the response queue, 289 gates in all. At the top the groups load through gates, one for each group or staging row with its load condition as the enable. They are the staging rows and their FIFO links, the host request, link and answer registers, the host response and skid registers, the taken line, the media output register, the channel stages, the wear queue entries and the core-domain registers.

The eviction scheduler takes one eviction per cycle from the four banks. A line whose partition is idle, has nothing queued, and finds the media output register empty goes straight to it. A staged line counts as queued until it is in the media output register, so the bypass never overtakes an older copy. Other lines go into the staging buffer, which keeps a FIFO per partition. Each accepted media write releases its staged-list entry in the owner bank and increments its region's wear count.

Wear lookups have priority over increments, which wait in a small coalescing queue. When that queue is full, increments take the SRAM ports and host intake pauses, so that media dispatch resumes within a bounded number of cycles however the host addresses its requests.

Halt and flush
--------------

A power-fail warning or a ``CTRL.FLUSH`` write halts intake. The halt reaches the router and every bank together. The router answers ``HALTED`` from then on, and each bank marks its queued requests and answers them ``HALTED`` without issuing them. Both answer a request that they marked ``HALTED`` also once the halt has ended. Requests already in a bank's pipeline complete. A request in an outer bank's channel stage when the halt arrives reaches the bank's queue before the bank sees the sweep, and is answered ``HALTED`` like any queued request. Each bank then sweeps its 256 ways through its pipeline into its slots as soon as the pipeline is empty, whatever the host does with its responses. The flush is done when every bank has swept and is empty, the staging buffer is empty and the media output register is empty.

A power-fail warning is latched until software writes ``CTRL.RESUME`` after the flush is done and the warning is low. A register flush ends its own halt when it is done.

Latency
-------

A write to an idle bank, with the host taking responses, is acknowledged within 12 cycles of being accepted at the host port. The edges below count from the one that accepts the request. Where two edges are given, the later one applies when the request waits for the bank's next read phase.

.. list-table::
   :header-rows: 1

   * - Edge, inner bank
     - Edge, outer bank
     - Step
   * - 0
     - 0
     - Host request register at the north pins
   * - 1
     - 1
     - Link register to the bank
   * -
     - 2
     - Channel stage
   * - 2
     - 3
     - Bank queue entry
   * - 3 or 4
     - 4 or 5
     - Issue and tag read, at the edge that stores the wear estimate or at the next read phase
   * - 4 or 5
     - 5 or 6
     - Tag compare done, data read
   * - 5 or 6
     - 6 or 7
     - Data registered
   * - 6 or 7
     - 7 or 8
     - Merge, response registered
   * -
     - 8 or 9
     - Response taken into the channel stage
   * - 7 or 8
     - 9 or 10
     - Response transferred to the top
   * - 8 or 9
     - 10 or 11
     - Host response register loaded, transferred at the next edge with ``host_rsp_ready`` high

The testbench's latency run measures the figure (``write_ack_cycles``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

In ``shift``, ``scan_en`` and ``scan_mode`` are 1. Timing uses 35 ps of setup and 10 ps of hold uncertainty in both modes, with 5% OCV on cells and nets. The SRAMs, which have a typical view only, and the sensor, whose views hold the same figures at every corner, take 10% on their delays and setup checks. Every figure that rests on the SRAM models is an estimate. Setup is closed at SS, 0.63 V, 100 C, and hold at SS and FF.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is asserted asynchronously and released through a synchronizer in its own domain, and the rest of the logic resets synchronously, because ASAP7 scan flip-flops have no asynchronous reset. The banks receive the synchronized core reset. The handshakes at the top's ports are gated by the raw reset so that no transfer is taken in the cycle the reset arrives.

The sensor's warning passes a two-flop synchronizer in the core domain next to the top's control logic, then one register fans out to the router and the four banks' halt inputs.

The core-domain registers are reached from APB through a four-phase request and acknowledge handshake whose address and data are held stable while the request is up. The core side loads its read data register with every request that it acknowledges, and the APB side reads that register only after the acknowledge, so the register has no reset. The APB side sees ``rst_n`` through a two-flop synchronizer on ``apb_clk``, at its fall and at its rise, and ends a pending core-register access with ``apb_pslverr`` once that copy shows the core in reset. The Interface page (Resets) gives the bound in ``apb_clk`` edges.

Scan has four chains in each bank and six at the top (five on ``core_clk`` and one on ``apb_clk``), 22 in all. ``scan_mode`` bypasses the reset synchronizers and holds the clock gates open. No chain ends on a synchronizer's first stage.

Floorplan
---------

The die is a strip of 908 x 227 um, 4:1. From west to east it holds a strip for the APB and scan pins, bank 0, a channel, bank 1, the top region, bank 2, a channel, bank 3 and an east end for the sensor. Banks 2 and 3 are mirrored about the y axis, so one pin placement serves all four and every bank's pins face the center. The banks stand centered in the height, with bands of rows above and below them. The Top floorplan page (Outline) gives every width and how it follows from the bank, and the Bank floorplan page the bank's own outline.

The host pins span about 70 um centered on the north edge and the media pins a similar span centered on the south edge. The top region holds the wear SRAMs at its north end and the staging SRAMs at its south end, beside its east and west edges, and leaves its middle columns open for the buses that cross it. Each outer bank's link climbs to M6 in its channel and crosses its inner neighbor on M6, with M7 for jogs.

Partitions route on M1 to M5. The top routes on M1 to M7, with only M6 and M7 over the banks. M8 and M9 carry power only.

The sensor sits at the east end under its own bump, with a 4 um cell-free halo. The halo has routing blockages on M1 to M7, with dead-end corridors to the sensor's pins only.

Bank port budgets
-----------------

Every bank port is a flip-flop on the bank's side, and a flip-flop of the top or of a channel stage on the other. A top flip-flop's clock-to-output at the slow corner is about 60 ps and the buffered wire to an inner bank about 200 ps, so 0.40 ns of each 1.176 ns period is given to the outside and 0.74 ns, less uncertainty, stays inside the bank for the path between its pin and its flip-flop. The same 0.40 ns applies to the bank's outputs. A channel stage sits beside its bank's pins, so the ports of an outer bank use less of the budget, except ``rsp_ready`` and ``evict_ready``. These carry the top's ready across the inner bank and then through one OR gate, within the same 0.40 ns. The bank's sign-off configuration carries these budgets.

Clock tree and power grid
-------------------------

Each bank builds its own tree from its clock pin at mid-edge, with its SRAM clock pins hung on the register tree. The top drives a trunk from the ``clk`` pin at the north center to the top region and to the four bank clock pins, with buffers in the channels, and balances it against each bank's insertion delay. Registers on port paths stay within 30 ps of their clock's mean arrival.

The bank grid has M1 and M2 followpins and M5 straps, with its supply pins on M5 and macro grids on M4 and M5. The top reaches those straps only through via stacks from M8 on a fixed grid, and the bank's own IR run takes exactly those points as its sources, so that the drop along a strap between stacks is charged to the bank. The top grid has M1 and M2 followpins and M5 straps in the top region, M8 horizontal and M9 vertical straps over the whole die, and via stacks from M8 to the banks' M5 straps. Core bumps are 16 um pads on M9, alternately ``VDD`` and ``VSS``, on a pitch of about 50 um. The sensor's ``VDD_PFS`` comes from its own bump through M9 and M8 only.

The IR-drop budget is 1% inside a bank and 2% at the top, so that they add to the 3% for core rails. The sensor rail has 2%. Power analysis counts 2.5 mW for each SRAM and 1.05 mW for the sensor. The top's run loads each bank's via stacks with that bank's whole power, SRAMs and cells, from the sustained workload, because the bank's own run starts from ideal sources and charges none of its current to M8, M9 or the bumps.
