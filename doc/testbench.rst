Testbench
=========

The testbench in ``tb/`` drives the top level ``wcc_top`` with its four banks in place and checks every port against the reference model in ``model/wcc_ref_pkg.sv``. You run it with ``make bench`` (the top) or ``make bench-bank`` (the bank, tested as ``dut.u_bank0`` and the other copies where they stand), which call the sign-off front end on Verilator. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs.

Runs
----

The testbench has twelve runs, each selected by ``+test=NAME``. Every run starts with both resets at their minimum length and checks every response, media write and register access against the reference model. After every flush, the media must hold every byte that completed with ``OK``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it provokes and checks
   * - ``latency``
     - A write and a read waiting at the release of reset, so the first request is accepted in the first cycle of ``host_req_ready``. Then single writes and reads to every bank on an idle cache, and writes that evict from a full set. It prints ``write_ack_cycles`` and the largest acknowledge of each bank, and fails above 12 cycles. Finally each outer bank alone, at one write every two cycles, where the host port must never stall.
   * - ``workload``
     - A request offered in every cycle for 13,000 cycles, three quarters to 192 hot lines (writes, reads and atomics) and a quarter to streaming full-line writes that evict, with ``media_busy`` toggling and 10% media stalls. It prints ``host_accepts_per_cycle`` over the last 8,000 cycles, fails below 0.95, and gives the activity for power. The window opens after 5,000 cycles, when the cache is full and media writes run at their steady rate.
   * - ``hazard``
     - Writes and reads to the ways of a set right after the miss that evicts one of them, writes 0 to 23 cycles after that miss, back-to-back writes to one line and to alternating lines of one row (forwarding), atomics between writes, and all four banks evicting at once with reads of the offered lines.
   * - ``staging``
     - Every partition busy until the cache, the eviction slots and the staging buffer are full. Writes to the lines held in all four eviction slots of every bank must merge and answer at once. Reads of the line in each of the 16 staged-list entries of every bank must wait, and freeing one partition at a time must answer exactly one of them in each bank. Then a drain with ``media_busy`` toggling, and the same fill and reads with the set, tag and partition of every line inverted, so that each staged-list entry holds each address bit once at 0 and once at 1. Finally one bank at a time fills its staged list.
   * - ``order``
     - 5,000 writes and reads to 32 lines, eight to a set, with busy runs of 1 to 12 cycles and 30% media stalls, so that copies of one address pass through both staging and the bypass. Media writes of one address must keep their order.
   * - ``warn``
     - The power-fail warning at every offset of one write burst, described below. Then a warning while the router holds a request and the host takes no responses.
   * - ``flush``
     - A register flush with reads arriving during the sweep, a warning that falls mid-sweep with ``CTRL.RESUME`` ignored until the flush is done, a second warning while ``PF_LATCHED`` is set, ``CTRL.RESUME`` with the warning high, a warning after ``CTRL.RESUME``, a warning during a register flush, and a flush while the host takes no responses.
   * - ``held``
     - Writes waiting in bank 1's queue and in the router when intake halts, with the host taking no responses until the halt has ended, once for ``CTRL.FLUSH`` and once for the warning and ``CTRL.RESUME``. Described below.
   * - ``wear``
     - Wear lookups to one wear SRAM in every cycle while a read waits on a staged line, which must be answered within a bounded time. Then victim choices by age, busy state and ``WEIGHTS`` in every bank, and by wear estimate alone, with one region in each of the four wear SRAMs brought to exactly 768, 256, 236 and 512 media writes. Then four regions of wear SRAM 1 are brought to exactly 512 media writes while every host request looks up that SRAM, so that their increments wait in every entry of the increment queue. With equal estimates the oldest way must leave, which a single lost increment would change.
   * - ``reset``
     - A random start state. ``rst_n`` alone in mid-traffic at four points of a cycle and three times in the middle of a flush sweep, ``apb_rst_n`` alone with an access right after it, and both together. ``rst_n`` in each cycle of a core-register read and write, and of the second of two core-register reads with no idle cycle between them. Counted from the first rising edge of ``apb_clk`` after ``rst_n`` falls, an access that would complete by the third edge must complete there as usual, and any other must complete at the fourth edge with ``apb_pslverr`` 1 and read data 0. Throughout these cases ``apb_prdata`` and ``apb_pslverr`` may change only at rising edges of ``apb_clk``. Then a core-register read whose setup phase ends while ``APB_STATUS.CORE_RESET`` still reads 1 after ``rst_n`` has risen, which must be refused, and reads after it, which must be served. ``apb_rst_n`` in each cycle of a core-register write. Finally ``rst_n`` in scan mode, which is entered and left during a core reset. ``APB_STATUS.CORE_RESET`` must read 1 during the reset and follows ``rst_n`` through its synchronizer as in functional mode. Across two rises and two falls of ``rst_n``, each 5 ns from the nearest ``apb_clk`` edge, a read whose data is registered at the first or second rising edge after the change must return the old value, and one registered at the third edge or later the new value, with ``apb_pslverr`` 0. Once scan mode is left and the core is up again, ``CORE_RESET`` must read 0.
   * - ``regs``
     - Reset values, writable and read-only fields of every register, the sensor's control and level, back-to-back accesses, the counters after traffic and after ``HALTED`` answers, ``STATUS`` across a warning and ``CTRL.RESUME``, unmapped addresses, and core registers refused during a core reset.
   * - ``mixed``
     - 5,000 random requests to 96 lines, with atomics, undefined opcodes, writes without byte enables and atomics with bad byte enables, random gaps between requests, and 30% stalls on both the response and the media port with ``media_busy`` toggling.

The sign-off coverage check measured 99.53% of lines (1,053 of 1,058) and 99.24% of branches (389 of 392) at the top, and 100% of both in the bank (run ``cov-14``, ``signoff run --only lock,design,bench,coverage`` at both levels on the RTL of commit 25115ea with this testbench). At the top the runs do not reach the refusal of a core-register access that waits for the previous acknowledge to fall (state ``WAIT_FREE``) when the synchronized core reset rises, so that refusal is not simulated. Two more branches of the top are not reached. The wear estimate saturates at 255 only after 65,536 media writes of one region, which at one media write every two cycles takes at least 131,072 cycles, several times the length of the longest run. The register crossing waits a second cycle for the acknowledge of the access before it only if the core clock is slower than about 3.3 ns, since the core lowers the acknowledge within three of its cycles.

Every clock gate is a clock of its own for Verilator, so each timed step of the testbench costs an evaluation of all of them. The testbench therefore toggles ``clk`` with one constant delay at the specified 1.176 ns, and uses the stepped wait only for another ``+period_ns``, which halves the run time. All twelve runs took 21.7 s of simulation together (figure ``rtl_simulation_s``) in run ``s10_bench_top``, on a machine shared with other jobs, against the 40 s that the runs may take together. The ``warn`` run alone took 7.4 s of them. Before it covered every offset of its burst it took 2.7 s, and all runs 14.8 s (run ``s10_bench_before``).

Power-fail warning
------------------

The ``warn`` run raises the warning at every offset of one burst of 24 writes. Ten writes go to one set of bank 0, where they fill the four ways and evict, and stall the host port on the bank's credits. Eight are spread over the four banks, and six go to one line of bank 3, where they merge with forwarding and stall the host port again. Every burst starts on an empty cache, because the flush after the previous warning emptied it, so the burst takes the same course each time.

The offset counts edges from the one that accepts the burst's first write, and the warning rises 0.3 of a cycle after the edge of the offset. The offsets run from 0 until every write of the burst has answered before the warning, which is offset 48. A bank issues on every second edge, so each offset is taken twice, once with the first accept on an even edge after ``rst_n`` and once on an odd one. That makes 98 bursts, 20 of them with the host port stalled at the warning. After the warning the testbench sends writes and reads to the burst's lines and writes to two new lines.

For every burst the testbench checks at the ports that:

* every request accepted at the fourth edge after the warning or later answers ``HALTED``, as the Interface page requires (Halt and flush),
* every request that cannot reach its bank's issue by the fifth edge answers ``HALTED`` as well. By the table in the Specification's Latency section, a request issues three edges after its accept at the earliest in an inner bank and four in an outer bank, so this adds requests accepted at the third edge to an inner bank and at the second or third edge to an outer bank,
* every byte of every media write comes from a write answered ``OK``, and once ``FLUSH_DONE`` is set the media holds every such byte,
* after ``CTRL.RESUME``, a ``READ`` of every line that the burst and the later requests addressed answers mask 0, because the flush emptied the cache. A write answered ``HALTED`` that still changed a line shows here even where the sweep had already passed the line.

``HALTED_COUNT`` and ``MEDIA_WRITES`` add up over all bursts, so they are compared with the testbench's counts once, after the last burst. Each burst prints its offset, the edge of its first accept, and how many requests were accepted before the warning, after it with either answer allowed, and after it with ``HALTED`` required. The checks use the ports alone, so they run unchanged on netlists.

The checks were tried on copies of the RTL with one fault each.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - The warning reaches the flush controller one edge late
     - Passes. Every request accepted from the fourth edge still answers ``HALTED``, from its bank's queue, and none answers ``OK`` that could only have issued after the fifth edge. The ports cannot tell this delay from the design's own timing, so a halt one edge later than the design's would pass the run.
   * - The warning reaches the flush controller two edges late
     - Fails at offset 14, where a write to bank 2 that could not issue by the fifth edge answers ``OK``. The check of the fourth edge alone passes this fault.
   * - A bank answers ``HALTED`` for requests that complete in its pipeline while it is halted
     - Fails at offset 0, where a media write carries bytes of a write answered ``HALTED``.
   * - The sweep leaves way 3 of every set valid
     - Fails at offset 6 on the read after ``CTRL.RESUME``. The earlier form of the run, with the warning 0 to 13 cycles into a random burst and no read after the flush, passes this fault.

Requests held across a halt
---------------------------

The ``held`` run offers 24 full-line writes to bank 1 back to back, one to each set (line 0x50001 + 0x104 n for the register flush, 0x60001 + 0x104 n for the warning), with ``host_rsp_ready`` at 0 from before the first accept. Eleven are accepted before the host port stalls with the next write offered. The first six execute and fill the bank's response path, four wait in the bank's request queue, and the newest waits in the router for a credit. Sixty cycles after the last accept, intake is halted by ``CTRL.FLUSH`` in the first case and by the warning in the second. The router then answers its write and accepts one more while intake is halted. The flush completes with the responses still held back, and the halt ends before ``host_rsp_ready`` rises, when the flush is done in the first case and with ``CTRL.RESUME`` after the warning falls in the second.

The run's messages count edges from the first accept (E0). The testbench checks at the ports that:

* every write accepted before the halt ended that answers ``OK`` was written to the media, with its data, before ``FLUSH_DONE`` was read,
* every write accepted while the halt was certainly up answers ``HALTED``. The halt is certainly up from the fourth edge after the warning, or from the end of the ``STATUS`` read after ``CTRL.FLUSH`` that shows ``HALTED``, until the start of the last read that still shows it,
* a ``READ`` of every line after the halt answers mask 0, except for lines whose write was accepted after the halt ended, which hold the whole line,
* no line of a write answered ``HALTED`` reaches the media in a second flush after the reads,
* some write accepted before the newest one ahead of the halt was left out of the flush, so that one did wait in bank 1's queue.

On the RTL of commit 7219864, before a request waiting at a halt was marked, the run fails in both cases. The four writes in bank 1's queue and the write accepted while halted answer ``OK``, although the flush did not write their lines.

Mutants
-------

The sign-off mutant check catches 29 of 30 mutants over all modules and 19 of 20 in control logic at the top (run ``s10_bench_mut_top``, with the same two survivors as run ``h8_mutants_top`` before the ``warn`` run covered every offset), and 28 of 30 and 20 of 20 in the bank (run ``h8_mutants_bank``). The check found no proof for the four survivors within its time limit. None of them changes a value that the Interface page defines at the top's ports, and no run can catch them. They stay as survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - The response arbiter (``u_arbiter.u_pick``) stores 6 instead of 4 as its last winner after it grants the router's answers
     - The last winner is read only through comparisons with the sources 0 to 4, and 4 and 6 give the same result in each of them.
   * - ``u_evict.taken_valid`` has no reset
     - The flag follows the transfers at the eviction ports, whose ready register clears at the first edge of a reset. It can therefore be 1 only in the first cycle of a reset. A line taken then goes to a staging row that the reset frees, because the wear table holds its room signal at 0 until its counts are cleared, which keeps the line off the media port.
   * - The chip enable of the data SRAM of bytes 48 to 63 (``g_quarter[3]``) is held at 1
     - The extra accesses are reads, because the write enable is never 1 without the chip enable. They come at edges where no request leaves the tag stage. The merge stage, which takes their output at the next edge, is then empty and passes the data nowhere.
   * - The bank's ``evict_index`` output resets to 4 instead of 0
     - The output differs only while ``evict_valid`` is 0, before the bank's first offer. The channel stage and the eviction scheduler load it only with a transfer, and the testbench sees only the top's ports.
