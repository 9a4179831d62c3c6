Interface
=========

The write-combining cache (WCC) takes host writes, reads and 64-bit atomics on 64-byte lines, merges them into 1,024 lines held in four banks, and writes lines to the media channel controllers when they are evicted or flushed. This page gives everything that can be seen at the ports and registers of ``wcc_top``. The testbench and the reference model are written from it.

Ports
-----

All host and media signals are sampled on the rising edge of ``clk``. A transfer takes place at a rising edge where both valid and ready are 1. Valid and the payload of a transfer must stay stable until the transfer takes place.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1, 1
     - Request handshake
   * - ``host_req_opcode``
     - in
     - 4
     - Opcode (table below)
   * - ``host_req_addr``
     - in
     - 46
     - Line address (byte address divided by 64)
   * - ``host_req_data``
     - in
     - 512
     - Write data or atomic operands, byte ``i`` in bits ``8i+7:8i``
   * - ``host_req_be``
     - in
     - 64
     - Byte enables
   * - ``host_req_tag``
     - in
     - 10
     - Request tag, returned with the response
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - 1, 1
     - Response handshake
   * - ``host_rsp_data``, ``host_rsp_mask``
     - out
     - 512, 64
     - Response data and byte mask
   * - ``host_rsp_tag``, ``host_rsp_status``
     - out
     - 10, 2
     - Tag of the request, status (table below)
   * - ``media_wr_valid``, ``media_wr_ready``
     - out, in
     - 1, 1
     - Media write handshake
   * - ``media_wr_addr``, ``media_wr_data``, ``media_wr_mask``
     - out
     - 46, 512, 64
     - Line address, data and byte mask of the written line
   * - ``media_busy``
     - in
     - 16
     - Busy state of each media partition
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1, 1
     - APB clock (100 MHz, asynchronous to ``clk``) and APB reset, active low, asserted asynchronously
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - APB requester signals (AMBA APB, without ``pprot`` and ``pstrb``)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB completer signals
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - Scan shift enable, scan test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22, 22
     - Scan chains

Requests
--------

A line address is split as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - ``addr[1:0]``
     - Bank
   * - ``addr[7:2]``
     - Set within the bank (64 sets of 4 ways)
   * - ``addr[45:8]``
     - Tag
   * - ``addr[11:8]``
     - Media partition
   * - ``{addr[11:8], addr[17:12]}``
     - Wear region

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Operation
   * - 1
     - ``WRITE``
     - Bytes with ``be`` set take the request's data and become held
   * - 2
     - ``READ``
     - Returns the held bytes of the line and their mask. ``be`` is ignored
   * - 3
     - ``ADD``
     - Adds the operand to the addressed word, modulo 2^64
   * - 4
     - ``SWAP``
     - Replaces the addressed word with the operand
   * - 5
     - ``CAS``
     - Replaces the addressed word with the swap value if it equals the compare value

An atomic (``ADD``, ``SWAP``, ``CAS``) works on the 8-byte word ``k`` whose byte enables ``be[8k+7:8k]`` are all 1, and every other byte enable must be 0. Words are little-endian: byte ``8k`` holds the least significant bits. The operand and the compare value are data word ``k`` (``data[64k+63:64k]``). The swap value of ``CAS`` is data word ``k ^ 1``. An atomic executes only when all 8 bytes of word ``k`` are held. Otherwise it answers ``ABSENT`` and changes no byte. An atomic never allocates a line.

A request is answered ``ERROR`` and has no effect when its opcode is not in the table, when it is a ``WRITE`` with all byte enables 0, or when it is an atomic whose byte enables do not select exactly one word as above.

Responses
---------

The host keeps the tags of outstanding requests distinct. Every accepted request gets exactly one response, with its tag. Responses with status ``OK`` or ``ABSENT`` of requests to one bank come in the order in which the requests were accepted, and so do a bank's ``HALTED`` answers among them. A ``HALTED`` or ``ERROR`` answer given at the host port, and responses of different banks, can overtake each other. Such an answer has no effect, so its order carries no meaning.

.. list-table::
   :header-rows: 1

   * - Status
     - Code
     - Meaning
   * - ``OK``
     - 0
     - Executed
   * - ``ABSENT``
     - 1
     - Atomic on a word that the cache does not hold in full, no byte changed
   * - ``HALTED``
     - 2
     - Refused because intake is halted (power-fail warning or flush), no effect
   * - ``ERROR``
     - 3
     - Bad opcode or byte enables, no effect

.. list-table::
   :header-rows: 1

   * - Request and status
     - ``host_rsp_data``
     - ``host_rsp_mask``
   * - ``WRITE``, ``OK``
     - 0
     - 0
   * - ``READ``, ``OK``
     - Held bytes of the line, 0 in the other bytes
     - Held bytes
   * - Atomic, ``OK``
     - Word ``k`` before the operation, 0 in the other bytes
     - The 8 bytes of word ``k``
   * - ``ABSENT``, ``HALTED``, ``ERROR``
     - 0
     - 0

A ``READ`` of a line that the cache does not hold answers ``OK`` with mask 0.

Requests to one line execute in the order in which they were accepted at the host port, so a ``READ`` sees every byte written by an earlier request to that line.

Bytes that the cache does not hold are on the media. When a ``READ`` answers a byte with mask 0, the newest value written to that byte, if any, has already been accepted by ``media_wr``, because a read or an atomic to a line that is on its way to the media waits in its bank until the media port accepts that line. An atomic that answers ``ABSENT`` follows the same rule.

Media writes
------------

A line leaves the cache when it is evicted to make room for a new line, and when a flush sweeps it. ``media_wr_mask`` gives the held bytes, and only those bytes of ``media_wr_data`` are defined. Writes of one address are presented at ``media_wr`` in the order in which their lines left the cache, so the newest copy is always written last. The time at which a line leaves is free, except during a flush.

``media_busy`` is registered on entry. A line is loaded into the media output register only at an edge where its partition's ``media_busy`` bit was 0 at the edge before. A line already presented waits for ``media_wr_ready`` whatever ``media_busy`` does. Lines whose partition is busy wait in the 64-line staging buffer.

A write that allocates a line in a full set evicts a victim way. Invalid ways are used first, the lowest first. Otherwise the victim has the largest score

``score = (age << AGE_SHIFT) + ((255 - wear) << WEAR_SHIFT) + (busy ? 0 : BUSY_PENALTY)``

where ``age`` counts the requests executed on the set since the way was last hit or allocated (saturating at 255). A request whose tag matches a valid way hits it, an atomic answered ``ABSENT`` included. Every request that passes its bank's tag stage counts as an access to its set for ``age``, a ``READ`` miss included. The score uses the ages before the evicting write's own access.

``wear`` is the region's wear count divided by 256 (saturating at 255) as the wear table held it when the request that allocated the line left the router. A region's wear count is the number of media writes of that region accepted since the core reset. An accepted media write's increment can wait while requests look up the same wear SRAM, so the estimate may lag the count. ``busy`` is the partition's ``media_busy`` bit at one of the edges between the evicting write's acceptance and its response, any one of them. Ties go to the lowest way. The weights are in the ``WEIGHTS`` register. The victim can be seen at the ports through the media writes and through ``READ`` requests to the lines of its set after the miss.

Halt and flush
--------------

Intake halts when the power-fail sensor's warning rises, and when software writes ``CTRL.FLUSH``. Every request accepted at the host port while intake is halted is answered ``HALTED``, an illegal one included. So is every legal request that has not issued into its bank's pipeline when intake halts, and every request that its bank replays after that. These answers are given also when the halt has ended before they can be sent. Requests that have passed a bank's tag stage complete. An illegal request accepted before the halt is answered ``ERROR`` or ``HALTED``.

The warning passes a two-flop synchronizer and one register. Every request accepted at the fourth rising edge of ``clk`` after the warning rises, or later, is answered ``HALTED``, and no bank issues a request into its pipeline later than the fifth rising edge. A request accepted earlier may complete or be answered ``HALTED``. One that completes with ``OK`` is in the flush.

A write to ``CTRL`` or ``WEIGHTS`` takes effect before its access completes, so the halt of a ``CTRL.FLUSH`` is in force once the access completes, and a request accepted during the access may complete before the flush or be answered ``HALTED``. A ``CTRL.FLUSH`` written while a flush runs has no effect.

A flush evicts every held line to the media. Each bank starts its sweep once its pipeline is empty, whether or not the host takes responses. The flush is done when every line that the cache held at its start, and every write that completed with ``OK`` before it, has been accepted by ``media_wr``. ``STATUS.FLUSH_DONE`` then rises, and ``STATUS.FLUSHING`` falls.

A flush started by ``CTRL.FLUSH`` ends the halt when it is done, unless a warning has risen in the meantime. A warning latches ``STATUS.PF_LATCHED`` and starts a flush unless one is running. Intake stays halted until software writes ``CTRL.RESUME`` while the flush is done and the warning is low. That write clears ``PF_LATCHED``. A ``CTRL.RESUME`` at any other time is ignored. A second warning while ``PF_LATCHED`` is set has no further effect, and a warning after ``CTRL.RESUME`` starts a new flush.

After a flush the cache holds no line, so a ``READ`` answers mask 0 until new writes arrive.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 40 ns, and at least 34 cycles of ``clk``
     - Clears the core domain and discards the cache contents
   * - ``apb_rst_n``
     - 30 ns (3 cycles of ``apb_clk``)
     - Clears the APB-domain registers and the APB side of the crossing

Both resets are asserted asynchronously and released through a synchronizer in their own domain. Either can be asserted at any time, alone or with the other.

While ``rst_n`` is low, ``host_req_ready``, ``host_rsp_valid`` and ``media_wr_valid`` are 0, from the moment it falls. Requests accepted before the reset are never answered, and lines not yet accepted by ``media_wr`` are lost, so software flushes before a core reset. After ``rst_n`` rises, the banks clear their tag rows and the wear table clears its 1,024 counts. ``host_req_ready`` rises within 300 cycles of ``clk`` and ``STATUS.INIT_DONE`` rises with it. The first request may be accepted in the first cycle that ``host_req_ready`` is 1.

While ``apb_rst_n`` is low, ``apb_pready`` is 0. An APB reset alone leaves the core domain running with its register settings.

The APB side sees ``rst_n`` through a two-flop synchronizer clocked by ``apb_clk``, at its fall and at its rise. ``APB_STATUS.CORE_RESET`` therefore follows ``rst_n`` at the second or third rising edge of ``apb_clk`` after each change. The APB reset leaves the synchronizer running, so an APB reset alone does not change ``CORE_RESET``. ``apb_pslverr`` and ``apb_prdata`` come from registers.

A core-domain register access ends with ``apb_pslverr`` 1 and read data 0 in these cases:

- ``CORE_RESET`` is 1 during its setup phase. The access then completes in the first cycle of its access phase.
- ``rst_n`` falls during the access. Count the rising edges of ``apb_clk`` after the fall. An access that would complete at the third edge or earlier completes normally. One that would complete later completes at the fourth edge, with the error. When ``rst_n`` falls too close to the first edge for the synchronizer to take it there, both counts move one edge later.

An access whose setup phase comes after ``CORE_RESET`` has returned to 0 is served by the core. A core-domain register write that is interrupted by ``apb_rst_n`` is performed once or not at all.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Accesses are 32 bits wide. Writes to read-only fields are ignored. Bits not listed read as 0 and ignore writes. An access to an address not in the table completes with ``apb_pslverr`` 1 and read data 0.

APB-domain registers complete in the first cycle of the access phase (``apb_pready`` 1 when ``apb_psel`` and ``apb_penable`` are 1). Core-domain registers cross between the clocks and complete within 12 cycles of ``apb_clk``, counted from the setup phase. An access that starts within two cycles of ``apb_clk`` after ``apb_rst_n`` rises may take up to two more cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - APB
     - [31:0] 0x57434301, read-only
     - 0x57434301
   * - 0x004
     - ``SENSOR_CTRL``
     - APB
     - [0] ``EN`` sensor enable, [7:4] ``TRIM``
     - 0x81
   * - 0x008
     - ``SENSOR_LEVEL``
     - APB
     - [7:0] ``LEVEL``, the sensor's level output sampled each ``apb_clk`` cycle, read-only
     - 0
   * - 0x00C
     - ``APB_STATUS``
     - APB
     - [0] ``CORE_RESET``, ``rst_n`` low as seen through the APB side's synchronizer (Resets), read-only
     - 1
   * - 0x100
     - ``CTRL``
     - core
     - [0] ``FLUSH``, [1] ``RESUME``, write 1 to act, read as 0
     - 0
   * - 0x104
     - ``STATUS``
     - core
     - [0] ``INIT_DONE``, [1] ``HALTED``, [2] ``FLUSHING``, [3] ``FLUSH_DONE``, [4] ``PF_LATCHED``, [5] ``WARN``, read-only
     - 0
   * - 0x108
     - ``WEIGHTS``
     - core
     - [1:0] ``AGE_SHIFT``, [5:4] ``WEAR_SHIFT``, [15:8] ``BUSY_PENALTY``
     - 0x4011
   * - 0x10C
     - ``MEDIA_WRITES``
     - core
     - [31:0] number of accepted media writes, wrapping, read-only
     - 0
   * - 0x110
     - ``HALTED_COUNT``
     - core
     - [31:0] number of ``HALTED`` responses transferred at the host port, wrapping, read-only
     - 0

``STATUS.FLUSH_DONE`` is 1 from the end of a flush until the next flush starts. ``STATUS.WARN`` is the synchronized warning.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Host port
     - One request per cycle when its bank has room
   * - Bank
     - One request every two cycles
   * - Write acknowledge, idle bank and host
     - At most 12 cycles from the edge that accepts the request to the edge that transfers its response
   * - Sustained workload
     - At least 0.95 requests accepted per cycle
   * - Media write port
     - At most one line every two cycles

The sustained workload offers a request in every cycle and takes every response at once. A quarter of the requests are full-line writes to new lines, each of which evicts a line once the cache is full. The rest go to 192 hot lines, 80% of them writes with random byte enables, 14% reads and 6% atomics. Each ``media_busy`` bit toggles, busy for 4 to 40 cycles and idle for 20 to 160, and ``media_wr_ready`` is 0 in a random 10% of cycles. The figure counts accepted requests over 8,000 cycles, from the 5,000th cycle of the workload on. It is the testbench's ``workload`` run (Testbench, Runs).

Power-fail sensor
-----------------

The sensor ``power_fail_sensor`` (instance ``u_sensor``) is clocked by ``apb_clk``. Its inputs ``en`` and ``trim[3:0]`` come from ``SENSOR_CTRL``. Its output ``level[7:0]`` is valid 1.2 ns after the clock edge and is sampled into ``SENSOR_LEVEL``. Its output ``warn`` is asynchronous. In simulation the testbench drives ``warn`` and ``level`` through the variables ``sensor_warn`` and ``sensor_level`` of the package ``wcc_bench_pkg``.

Scan
----

With ``scan_mode`` 1 the reset synchronizers are bypassed and the clock gates are held open. ``APB_STATUS.CORE_RESET`` still follows ``rst_n`` through its two-flop synchronizer. With ``scan_en`` 1 as well, every flip-flop shifts from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 are four chains of each bank (bank ``b`` has chains ``4b`` to ``4b+3``), chains 16 to 20 are the top's ``clk`` chains and chain 21 is its ``apb_clk`` chain. In functional mode both are 0, and every ``scan_out`` bit is held at 0, because the layout gates each chain's end with ``scan_mode`` beside its pin.
