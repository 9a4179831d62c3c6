Bank partition
==============

A bank (``wcc_bank``) holds 64 sets of four ways, 256 lines, for the line addresses whose ``addr[1:0]`` equals its index. It is hardened once and placed four times. Every port is registered inside the bank, on both sides of the link, so no combinational path crosses the partition edge. The ``ctrl_*`` inputs are registered on entry, so the bank acts on them one cycle after the top drives them.

Ports
-----

Line addresses on the bank's ports are ``addr[45:2]`` (44 bits). The top adds the bank index back.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset synchronizer
   * - ``req_valid``
     - in
     - 1
     - One request, one cycle wide. The top sends only when it holds a credit
   * - ``req_opcode``, ``req_addr``, ``req_data``, ``req_be``, ``req_tag``
     - in
     - 4, 44, 512, 64, 10
     - Request fields, valid with ``req_valid``. Only legal requests arrive
   * - ``req_wear``
     - in
     - 8
     - Wear estimate of the request's region, valid in the cycle after ``req_valid``
   * - ``req_credit``
     - out
     - 1
     - One queue entry freed, one cycle wide. The top starts with 4 credits
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - Response handshake. Both are driven from flip-flops
   * - ``rsp_data``, ``rsp_mask``, ``rsp_tag``, ``rsp_status``
     - out
     - 512, 64, 10, 2
     - Response fields
   * - ``evict_valid``, ``evict_ready``
     - out, in
     - 1, 1
     - Eviction handshake. Both are driven from flip-flops
   * - ``evict_addr``, ``evict_data``, ``evict_mask``, ``evict_index``
     - out
     - 44, 512, 64, 4
     - Evicted line and the staged-list entry that holds its address
   * - ``release_valid``, ``release_index``
     - in
     - 1, 4
     - The media port accepted the line of this staged-list entry
   * - ``ctrl_halt``
     - in
     - 1
     - Stop issue, answer queued requests ``HALTED``
   * - ``ctrl_sweep``
     - in
     - 1
     - Sweep every line to the eviction port once the pipeline is empty
   * - ``ctrl_busy``
     - in
     - 16
     - ``media_busy``, registered at the top
   * - ``ctrl_age_shift``, ``ctrl_wear_shift``, ``ctrl_busy_penalty``
     - in
     - 2, 2, 8
     - Victim score weights
   * - ``ctrl_ready``
     - out
     - 1
     - Tag rows cleared after reset
   * - ``ctrl_swept``
     - out
     - 1
     - The sweep has passed every way since ``ctrl_sweep`` rose. Falls in the cycle after ``ctrl_sweep`` is seen low
   * - ``ctrl_empty``
     - out
     - 1
     - No eviction slot is occupied and the staged list is empty
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

Link rules
----------

Requests use credits. The top holds four credits for each bank, spends one for each ``req_valid`` and gets one back for each ``req_credit``. A returned credit can be spent in the cycle in which it arrives. The bank's queue has four entries, so it never overflows.

Responses and evictions use valid and ready. A transfer happens at an edge where both are 1. The bank drives valid from a flip-flop. The inner banks (1 and 2) get ready from a flip-flop in the top region. The outer banks (0 and 3) talk to a one-entry retiming stage in the channel, whose ready is high while the stage is empty or the top takes its entry in that cycle, so it comes through one gate after a flip-flop and must arrive within the bank's input budget. Several banks can see ``evict_ready`` in one cycle. A bank holds the offered slot stable until the transfer, and the slot takes no merges from the cycle it is offered. At the transfer the slot is freed and its address moves to staged-list entry ``evict_index``. The bank offers an eviction only while it has a free staged-list entry.

The top sends ``release_valid`` with the staged-list entry of each line that the media port accepts, whether the line went through staging or straight to the port.

Pipeline
--------

The bank issues one request every two cycles. Each single-port array is read on one phase of that rhythm and written on the other.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - Head of the queue enters the pipeline and the tag SRAM reads its set. The head leaves the queue at the end of its tag cycle unless it is replayed
   * - 1
     - Tag
     - 4-way compare, slot and staged-list match, victim score, way chosen and sent to the data and mask SRAM addresses, tag row written at the end of the cycle, slot reserved on a miss
   * - 2
     - Data
     - Data and mask SRAMs read, the merged line of the request ahead forwarded when it has the same row
   * - 3
     - Merge
     - Byte merge, atomic ALU, merged line and mask registered, response entry written. A slot fill or a merge into a held slot lands at the end of this cycle
   * - 4
     - Write
     - Data and mask SRAMs written (three cycles after their read)

A read or an atomic that matches an occupied slot (held or offered) or a staged-list entry does not proceed. It is replayed from the queue head until the media port has accepted that line. It then proceeds, and hits the array if a later write allocated a new copy there. A write that matches a held slot merges into the slot. A write that matches an offered slot or a staged entry allocates a new line in the array. A write that misses with no free slot, when the victim is valid, is replayed.

The response of a request is written into a four-entry response queue in the merge cycle. The bank issues a request only when the response queue has room for every request in the pipeline and this one, so the pipeline never stalls on the host.

Halt and sweep
--------------

With ``ctrl_halt`` set, the bank issues no request into the pipeline and marks each queued entry, including one that arrives. It answers a marked head ``HALTED``, in order, as the response queue has room, also after ``ctrl_halt`` falls. With ``ctrl_sweep`` set, once the pipeline is empty, the bank issues sweep operations for every (set, way) in turn. Each one moves a valid way into a free slot and invalidates it, through the same stages as a request. ``ctrl_swept`` rises after the last one. A sweep operation on an invalid way does nothing, and one that finds no free slot is replayed. A request replayed after ``ctrl_halt`` rises is answered ``HALTED`` like a queued one. The top sets ``ctrl_sweep`` only after ``ctrl_halt``.
