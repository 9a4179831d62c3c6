Top routing 1
=============

The top of commit 4181fa4's RTL (42,904 cells at synthesis, signoff size) was built from synthesis in ``build/s4_top1`` with the flow files of commits 64af27c to aafdd42, on the bank views of ``bank-route-2`` (``build/s3/views``). The placement is run ``top-place-6``, its clock tree stage ``top-cts-2``, and its global and detailed route ``top-route-1``.

Placement
---------

Four changes from ``top-place-5`` reach placement: the channel stages are laid out in their channels after global placement, each link between a stage and the top region gets a ``BUFx6f`` beside its driver, signal wires are estimated on M4 to M6, and cells that repair leaves over a bank are moved to the nearest rows (Floorplan of the top, Macros). Global placement again stopped near its overflow target and reverted to its best iteration, at 18.4%.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Channel stage pull
     - 1,862 cells a stage laid out in 634 rows; 631 of the west stage's and 1,217 of the east stage's came from outside the channel
   * - Link buffers
     - 3,654 buffers of global placement removed from over the banks; 1,888 links of the west stage and 1,915 of the east stage driven by ``BUFx6f``
   * - Slew repair
     - 316 slew and 14 capacitance misses, 484 buffers (6,963 buffers on 1,842 nets without the link buffers)
   * - Detailed placement
     - 1,018 cells moved off the banks first, then no failure, largest move 16.1 um
   * - Setup after placement and repair, ideal clocks
     - -49.4 ps, TNS -88.8 ps

Clock tree
----------

The balance converged in 36 rounds. At the slow corner the top's registers arrive at 550.5 ps on average, the zone taps' registers at 544.3 to 555.8 ps, and the bank clock pins at 219.0 to 235.4 ps against a target of 228.9 ps. At the fast corner the registers arrive at 334.5 ps on average. The ungated registers of the core group arrive at 474.6 ps and the gated ones at 553.2 ps, and the hook cannot move one against the other.

Setup repair brought -15.2 ps to +1.7 ps with one cell swapped. Hold repair started from -118.8 ps on 8,627 endpoints, most of them scan inputs, and stopped at the repair's buffer limit (RSZ-0060) after 12,588 buffers with -129.6 ps left, which failed the stage after 46 minutes. The repair after the balance now reports the misses that remain instead, and ``make top-cts-resume`` ran it again from the balanced tree (``4_1_balanced.odb``): setup 0.0 ps, hold -129.6 ps at the fast corner with placement parasitics.

Global route
------------

The flow's pin access stopped on the sensor's clock input (DRT-0073), whose M4 pin the LEF of commit d2355bc left open in its obstruction. Before the global route, this run's tree database had the sensor master's M4 obstruction made whole, as the LEF of commit aafdd42 now draws it, by a one-time database edit (``dbBox_create`` on the master), and pin access then passed. A rebuild from the committed files reads that LEF directly. The global route stage skips the flow's repair (``SKIP_INCREMENTAL_REPAIR``).

With the bank LEF copy the router counted 4.31 million M6 track edges, against 2.51 million in ``top-place-5``. After five rip-up passes the congestion report listed about 10,000 gcells. Over the inner banks only 873 (bank 1) and 1,107 (bank 2) remained, with an overflow of about one track each. The rest lay in the top region, on its horizontal layers, and nearly all of it in the central gap between the SRAM columns, at x = 430 to 480 um, where a gcell edge has 8 tracks. The nets there are the banks' response data into the router (``bank_rsp_data``, about a third of the entries), the staging SRAM's read data, the request data from the host pins and the taken data. The SRAM columns in the middle of the top region close M1 to M4 to the east-west traffic between the inner banks' pin edges and the router, which must then pass through the gap or over the SRAMs on M6. Moving the SRAMs to the north and south ends of the top region, out of the path between the two inner banks, is the change that the figures point to.

The route did not converge. Two global routes ran from the same tree database on 4 threads: the flow's own (30 rip-up passes a round, congestion not allowed) and one with 10 passes a round and congestion allowed, so that a detailed route could follow. Each round ended with the router taking the non-default rule off more clock nets and starting another round. The congestion reports that the rounds wrote every five passes list 7,500 to 8,100 gcells, and the total overflow in them stayed between 30,796 and 36,863 over two hours, of which 28,528 to 34,577 in the top region. Both routes were stopped after about 2 h 10 min and 1 h 50 min. The top has no detailed route or GDS from this run.

.. list-table::
   :header-rows: 1

   * - Report
     - Time
     - Gcells listed
     - Overflow
     - In the top region
   * - Flow's route, pass 5
     - 20:21
     - 8,133
     - 32,470
     - 29,614
   * - Flow's route, pass 15
     - 20:46
     - 7,561
     - 34,764
     - 32,720
   * - Flow's route, pass 25
     - 21:20
     - 7,554
     - 36,863
     - 34,577
   * - Flow's route, second round, pass 10
     - 21:57
     - 7,934
     - 30,796
     - 28,528
   * - Route with congestion allowed, third round, pass 5
     - 21:45
     - 8,010
     - 30,960
     - 28,732

Own checks on the tree
----------------------

``make checks CHECK_LEVEL=top`` on the tree database (``4_cts.odb``) with the routed bank of ``bank-route-3``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan
     - passed, 22 scan chains stitched
   * - SLVT share
     - 5.09% of 65,526 logic cells (3,338 SLVT), against 25%; passed
   * - Cells
     - 65,526 logic cells at the top, over its ceiling of 32,000, and 260,646 in the design, over 208,000; failed. The count includes 12,588 hold buffers and 3,803 link buffers.
   * - Sensor
     - failed, because no signal net is routed yet
   * - Scan shift
     - all 22 chains shift through the tree database's netlist with the routed bank's, every bit equal; passed
