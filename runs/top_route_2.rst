Top routing 2
=============

The top of commit 4181fa4's RTL was synthesized again on the bank views of ``bank-route-3`` (``build/s4/views``) and built in ``build/s5_top`` with the flow files of commit a982146: the SRAMs at the ends of the top region, the clock gate group balance and the scan reorder after the tree. The placement is run ``top-place-7``, its clock tree stage ``top-cts-3`` and its global route ``top-route-2``. The tree's repair was run again from the balanced tree in ``build/s5_top_b`` with the scan reorder in band order (``top-cts-3b``). The same synthesis was then placed with wider SRAM pin gaps in ``build/s5_top2`` with the flow files of commit 10535c9 (``top-place-8``, ``top-cts-4``, ``top-route-3``), and those gaps were then narrowed again.

Placement
---------

The wear SRAMs stand in a row on the north edge of the top region and the staging SRAMs on its south edge, 10 um apart (Floorplan of the top, Macros). Global placement again reverted to its best iteration, at 19.4% overflow. Setup after placement and repair is -49.6 ps (TNS -76.5 ps) with ideal clocks.

Clock tree
----------

The tree builder leaves the groups behind each clock gate unbalanced against each other. On the tree of ``top-cts-2`` the host intake registers arrived 148 ps after the registers' mean, so ``flow/wcc_top/clock_groups.tcl`` now runs ahead of the bank and zone balance. It took each of the 223 groups (15,516 gated and 375 ungated registers) to within 15 ps of the latest natural group, at 447.7 ps, in three rounds and with 1,697 delay cells. The first version followed groups that its own cells had carried past the latest and added 3,249 cells in eight rounds without converging, and its BUFx2 at the head of a heavily loaded leaf net overshot by 77 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-cts-2``
     - ``top-cts-3``
     - ``top-cts-3b``
   * - Scan hops between leaf nets
     - 12,943
     - 1,999 (nearest group first)
     - 2,003 (band order)
   * - Register mean at slow, fast (ps)
     - 550.5, 334.5
     - 552.1, 331.1
     - same tree
   * - Bank clock pins at slow (ps)
     - 219.0 to 235.4
     - 225.9 to 238.7
     - same tree
   * - Hold before repair
     - -284.8 ps, 8,627 endpoints after repair
     - -91.8 ps, 2,939 endpoints
     - 4,123 endpoints
   * - Hold buffers
     - 12,588, then RSZ-0060
     - 6,384
     - 8,678
   * - Setup after repair
     - 0.0 ps
     - -310.1 ps
     - -17.5 ps (TNS -48.8 ps)
   * - Hold after repair
     - -129.6 ps
     - -19.5 ps
     - -11.4 ps
   * - Cells after the stage
     - 65,526
     - 60,591
     - 62,879

The tree of ``top-cts-4``, on the placement with the wider gaps, was built with the group balance aimed at the latest groups that hold 5% of the registers, and with every early branch corrected in each balance round. The stage took 25 minutes, against 49 for ``top-cts-3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-cts-4``
   * - Group balance
     - 224 groups within 15 ps of 397.2 ps in three rounds, 1,192 delay cells; the core register block's gates stay at 443 ps
   * - Bank and zone balance
     - 14 rounds; register mean 606.6 ps at slow, bank clock pins 282.2 to 290.2 ps against 286.5 ps
   * - At the fast corner
     - register mean 362.0 ps, bank clock pins 171.5 (inner) to 196.2 ps (outer)
   * - Scan hops between leaf nets
     - 12,784 before the reorder, 1,921 after
   * - Before repair
     - setup -86.0 ps on one endpoint, hold -92.2 ps on 2,100 endpoints
   * - Hold buffers
     - 5,163, no buffer limit reached
   * - After repair
     - setup -107.2 ps (TNS -186.9 ps), hold -9.0 ps, 58,786 cells

All 22 scan chains shift through the netlist of this tree database together with the routed bank of ``bank-route-4``, both with their chains reordered (``make check-scan-shift``, 3,434 edges, every bit compared equal). The SLVT share is 5.65%, and the cell count (58,786, and 240,818 for the design) exceeds the own ceilings of 32,000 and 208,000.

The setup miss is the scan output of chain 8 in functional mode, which runs from bank 2's west edge across bank 1 and bank 0 to the west edge. It was already the worst path after placement (-285.1 ps), where the functional paths missed by at most 27.4 ps (bank 0 into its channel stage). ``top-place-7`` ended at -49.6 ps.

The reorder of ``top-cts-3`` visited the groups nearest first, which left far groups to the end of a chain, and the hops back to them missed setup by up to 317 ps (``u_channel3.u_response.q[337]``, scan input). The reorder now visits the groups in the stitch's own band order, and ``make top-cts-resume`` applies it again from the balanced tree. The balance loop of the bank pins and zones took 31 rounds, correcting only the largest miss each round. It now corrects every early branch in a round.

On the balanced tree the worst hold misses before repair are the sensor's control inputs (-152.5 ps at the slow corner, since the sensor's clock comes about 600 ps later through the ``apb_clk`` trunk across the die), the APB write data into the crossing registers (-28 ps), and the host request data into the intake registers (-93.6 ps). At the slow corner the intake register's late clock arrival is 669 ps, against a register mean of 600 ps and 563 ps at the input's reference register (early arrival), so the group's place at the late end and the early and late derates add up to the miss. The group balance evens the groups' midpoints only.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-1``
     - ``top-route-2``
   * - Overflow after five rip-up passes
     - 32,470 tracks
     - 21,931 tracks
   * - Share between x = 400 and 450 um
     - 32%
     - 20%
   * - Share between x = 450 and 500 um
     - 59%
     - 76%

The overflow left the middle of the top region. It now sits at the SRAMs: south of y = 50 um at the staging SRAMs (9,200 tracks) and north of y = 125 um at the wear SRAMs (5,600 tracks), and three quarters of it between x = 450 and 500 um, over and east of the east staging and wear SRAMs. The nets there are the staging SRAM's read data, the banks' response data and the host request data. The 10 um gap between the staging SRAMs holds their 1,100 pins, so their logic spread beside them and across them on M6, the only horizontal layer over an SRAM.

``top-place-8`` widened the staging gap to 30 um and the wear SRAMs' gaps to 24 and 20 um, which left 22 um between the SRAMs and the inner banks. Its global route (``top-route-3``, from the tree of ``top-cts-4``) had 46,291 tracks of overflow after five rip-up passes, twice that of ``top-route-2``: 22,000 south of y = 50 um, 13,000 between y = 75 and 100 um, and again three quarters between x = 450 and 500 um. It was stopped, and the gaps are back at 10, 12 and 16 um.

The placement picture of ``top-place-7`` (doc/images/top_placed.png) shows the top region's logic packed in a block in the middle and around the staging SRAMs' gap, while the strips beside the SRAMs and between the wear SRAMs stay nearly empty. Global placement stopped at 19.4% overflow and reverted to its best iteration, so the cells stood on top of each other in that block and detailed placement only spread them locally. The overflow follows that block. A trial of the same floorplan without routability-driven placement (``top-place-9``, ``GPL_ROUTABILITY_DRIVEN = 0``, stopped after global placement) diverged the same way: at iteration 340 the wire length rose by 28.6% within ten iterations (GPL-0324), and the placer went back to iteration 327 at 19.3% overflow. So the divergence does not come from the routability loop. The top's 8,503 um2 of cells would fit in the top region alone at the target density of 0.60, and the divergence most likely sets in where the placer pushes cells out of the packed block toward the channels, across the banks, which have no rows. That was not traced. A second trial at a target density of 0.80 (``top-place-10``, routability-driven, stopped after global placement) also ended at 19.2% overflow. Since the top's cells would fit at either density, the overflow that stays is most likely the outer banks' channel stages and link cells, which global placement holds over the banks between their two ends, and which ``channel_pull.tcl`` moves only afterwards. Placing those cells in their channels before global placement is the next trial.

Neither floorplan routes. The top region, 140 um wide, holds 59,000 cells after the tree against the 16,000 planned, and the buses of all four banks meet in it. What is open for the next placement is a global placement that converges in the top region, so that its logic also fills the strips beside the SRAMs, and for the next floorplan a wider top region or SRAMs outside the path of the buses altogether. Carrying the outer banks' data in two beats has no room in their 12-cycle write acknowledgement (Specification, Top).
