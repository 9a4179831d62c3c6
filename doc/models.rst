Protocol models
===============

The bank's ordering rules are checked in two Murphi models with the explicit-state checker Rumur (Debian package ``rumur``). The message model follows the lines and messages between one bank, the top's eviction scheduler and the media port, and treats each bank request as one step. The pipeline model follows the same bank cycle by cycle, with its tag row, data rows, slots, staged list and queue head, and only the stalls and bypasses that the Bank partition page gives. Both models use the smallest size at which requests collide: one set of two ways, two slots and three line addresses.

You run both models with ``make model``, which calls ``model/murphi/run.sh``. The script builds each verifier with ``cc -O2 -mcx16``, runs it on 4 threads under a limit of 300 seconds, and prints ``MODEL PASS`` or ``MODEL FAIL``. Logs and counterexample traces are written to ``build/murphi``. The models run outside CI.

Properties
----------

Data is abstracted to two values per byte, ``NEW`` and ``OLD``. A write makes its bytes ``NEW`` and every other copy of those bytes ``OLD``, including the media's. Each copy of a line that has left the array counts the older copies of its address that the media has not yet accepted.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Data
     - Every byte that a read reports held is ``NEW``. Every byte that it reports not held is ``NEW`` at the media.
   * - Order at the media
     - The media accepts a copy only when no older copy of its address is in flight.
   * - Ownership
     - Each address is held by at most one array way or held slot (an invariant), and a write never merges into an offered slot (an assertion at the merge).
   * - No deadlock
     - From every reachable state, a state with an empty request queue and no flush running can be reached (a Rumur ``liveness`` property). Rumur also reports a state with no way out.
   * - Flush
     - When the flush is done, every byte is ``NEW`` at the media.
   * - Unexpected messages
     - A take of a slot that is not offered, a release of a free staged entry, a second release and an eviction taken with no staging room are errors, and so is an offer of a slot before its fill in the pipeline model.

The liveness check shows that a way out exists from every state for some choice of the free inputs (``media_busy``, ``media_wr_ready``, ``evict_ready`` and the victim). It does not show that every run takes it.

Message model
-------------

The message model (``model/murphi/wcc_msg.m``) holds one bank queue entry, the array, the slots, the eviction port, the staged list with its release messages, and at the top a two-line staging buffer with one FIFO per partition, the staging read-out register, the media output register and the media. Each address has its own partition. The host sends writes of any byte enables, reads, a flush and a resume.

Each bank request is one step, so one queue entry shows every order of requests, evictions and releases. Staging holds as many lines as the staged list, as the 64 staging lines serve four banks of 16 entries, so the top never has to refuse an eviction, and the model checks that. ``media_busy`` toggles freely, so the model takes it as a free choice at each decision of the top.

The model leaves out atomics, responses and their order, credits, the wear table and its stall, the victim score (the victim is a free choice), other banks and the timing of the halt, which reaches the router and the bank in one step.

Pipeline model
--------------

The pipeline model (``model/murphi/wcc_pipe.m``) steps one clock edge at a time, and an edge is named after the cycle that it ends. A request enters the issue stage at an odd edge, and its tag row is read at the even edge that ends the issue cycle. It compares its tag in the odd tag cycle, writes the tag row and reserves a slot at the odd edge, and its data row is read at that edge. In the even data cycle it takes the merged line of the request ahead when that request writes the same way. It merges its bytes in the odd merge cycle, and a slot fill or a merge into a held slot lands at the odd edge that ends that cycle. The row is written at the even edge that ends the write cycle, three cycles after the read. Reads that wait and writes that find no free slot are replayed from the queue head. A sweep operation uses the same stages.

Slots are offered at even edges, oldest reservation first, as in the bank. The oldest reservation is offered at the first even edge at which the eviction port is empty, a staged-list entry is free, and the request in the data stage neither fills that slot nor merges into it. The eviction port register copies the slot at that edge. Like the bank, the model does not test whether the slot is filled. The request that reserved the slot is in the data stage at the first even edge after the reservation, so that check holds the slot back until its fill has landed, and the model asserts that every offered slot is filled. The host sends at even edges, and the top takes evictions and the media accepts lines at odd edges, so each acts once between two tag cycles. The top is one FIFO in media order.

The model was cut down to finish within five minutes. Its staged list has one entry, and each write enables one byte, so full-line writes are checked in the message model only. It also leaves out atomics, the response queue and the rule on its room, credits, the wear estimate and age updates, and the victim score.

Two addresses fit in two ways and never force an eviction, and with three addresses and two slots a miss always finds a free slot. ``run.sh`` therefore runs each model twice, with two slots and with one, so that a slot-less miss and a sweep that waits for a slot are reached.

Results
-------

The figures below were measured on 4 threads while other jobs shared the machine, so the run times vary from run to run by up to about a quarter. The state counts do not vary.

.. list-table::
   :header-rows: 1

   * - Model
     - Slots
     - States
     - Rules fired
     - Run time
     - Result
   * - Message
     - 2
     - 2,378,642
     - 9,356,013
     - 88 s
     - No error
   * - Message
     - 1
     - 781,442
     - 2,690,058
     - 20 s
     - No error
   * - Pipeline
     - 2
     - 1,234,620
     - 5,850,967
     - 47 s
     - No error
   * - Pipeline
     - 1
     - 386,223
     - 1,828,006
     - 13 s
     - No error

The pipeline model explores its states in about 12 seconds, and the rest of its run time is Rumur's single-threaded liveness pass.

With the rules as written in the Decisions section, neither model finds a violation. Temporary checks, which the checker broke, confirmed that the runs reach a read replayed on a staged line, a write merging into a held slot, forwarding to a read and to a victim read, a sweep operation waiting for a slot, two copies of one line in flight and a write to an offered line. They also reach an offer held back by a fill or by a merge in the data stage, and an offer at the even edge right after a merge into that slot landed. A write miss with every slot taken is reached only in the one-slot runs.

Slot write timing
-----------------

The offer is safe only because every slot write lands before the offer edge. If a merge into a held slot landed at the even edge that ends the write cycle, one edge later than in the bank, the bank's offer rule would lose a byte. The pipeline model finds this counterexample with the switch ``SLOT_WRITE_AT_WRITE_EDGE``.

1. Lines V and W fill both ways of the set.
2. A write to X misses, reserves slot 0 for victim W in its tag cycle and fills it with W's line in its merge cycle. The offer waits at the even edge of its data cycle.
3. A write to W is issued right behind. In its tag cycle it matches held slot 0, so it will merge into the slot. The offer waits at the even edge of its data cycle.
4. It is acknowledged in its merge cycle, but its byte is not yet in the slot.
5. At the even edge that ends the write cycle of the write to W, the bank offers slot 0, because the data stage holds a write to X and the merge stage is empty. The eviction port copies the slot at that edge, and the write's byte lands in the slot at the same edge.
6. The line that leaves lacks the acknowledged byte, which is lost once the top takes the line.

The bank lands slot fills and merges at the odd edge that ends the merge cycle. At an even edge, the request in the data stage is then the only one that can still owe the slot a write, so the offer checks that stage alone. If a slot write is ever moved later, the offer must also check the stage that still owes it.

Fault switches
--------------

Each model has constants near its top that break one rule each. They are all ``false`` by default. ``run.sh broken`` turns on each one alone and passes only when the checker catches every one.

.. list-table::
   :header-rows: 1

   * - Switch
     - Broken rule
     - Caught as
   * - ``MERGE_INTO_OFFERED`` (message)
     - A write also merges into an offered slot
     - Write merges into an offered slot
   * - ``BYPASS_IGNORES_READOUT`` (message)
     - The bypass ignores a line in the staging read-out register
     - Newer copy reaches the media before an older one
   * - ``READ_IGNORES_STAGED`` (message)
     - A read proceeds while its line is staged
     - Read reports a byte not held whose newest value is not at the media
   * - ``SWEEP_SKIPS_WAY`` (message)
     - The sweep passes a valid way
     - Flush done while an acknowledged write is not at the media
   * - ``NO_FORWARDING`` (pipeline)
     - The data stage never takes the merged line
     - Data stage reads another line than its tag hit
   * - ``OFFER_IGNORES_DATA_STAGE`` (pipeline)
     - The offer checks no stage
     - Offer of a slot before its fill
   * - ``ISSUE_WHILE_SWEEPING`` (pipeline)
     - Queued requests issue after the sweep instead of being answered ``HALTED``
     - Flush done while an acknowledged write is not at the media
   * - ``SLOT_WRITE_AT_WRITE_EDGE`` (pipeline)
     - A merge into a held slot lands at the even edge that ends the write cycle, one edge late
     - Write merges into an offered slot

Decisions
---------

These rules had to be fixed to write the models.

- A request leaves the queue at the end of its tag cycle, so a replayed request issues again two cycles later, ahead of every request behind it.
- Slot fills and merges into a held slot land at the odd edge that ends the merge cycle.
- A slot is offered at an even edge, oldest reservation first, and only while the request in the data stage neither fills it nor merges into it.
- The eviction port register takes a copy of the slot when it is offered, and the slot keeps its address in the offered state until the top takes the line.
- The staged-list entry of an eviction is chosen when the slot is offered and written when the top takes the line.
- In the message model, any held slot may be offered first and at any time, because one line is never held in two slots.
- A read that waits for an older copy and also hits a newer copy in the array hits that copy once the older one is accepted.
- The data stage takes the merged line whenever the request ahead writes the same way, whether the reader hits, reads a victim or sweeps.
- A write that allocates an invalid way writes its tag in the tag cycle, as a miss with a victim does.
- The new line of a miss holds only the request's bytes, and its mask is the request's byte enables.
- A sweep operation on an invalid way does nothing, and one that finds no free slot is replayed.
- A request that is replayed after the halt rises counts as queued and is answered ``HALTED``.
- A line bypasses staging only when the media output register is empty as well.

Bench cases
-----------

Each counterexample that the checker found, with a rule broken or worded loosely, is a bench case.

- Offer against a slot merge. With the eviction port free, send a write that misses a full set and evicts line V, and a write to V right behind it. The second write merges into the held slot, and the bank offers the slot at the even edge that ends that write's write cycle. The line that the media receives must hold the second write's bytes.
- Write behind a write. Send two writes to different bytes of one line in back-to-back issue slots, then read the line. The read must return both writes' bytes.
- Bypass against a staged copy. With the partition busy, evict line Y into staging, then evict a newer copy of Y in the cycle after the partition frees. The media must accept the two copies in eviction order.
- Read of a staged line. Evict line X while its partition is busy and read X. The read must wait until the media accepts X, then answer with mask 0.
- Write to a line at the moment it leaves. Write to a line while its slot is offered and before the top takes it. The write must go into a new line, and both copies must reach the media in order.
- Flush with a queued write. Start a flush while a write waits in the bank queue. The write must be answered ``HALTED``, or, if it completed with ``OK``, be at the media when ``STATUS.FLUSH_DONE`` rises.
- Miss with every slot taken. With every slot occupied, send a write that misses a full set. The write must be replayed and complete once a slot frees.
