Top routing 2
=============

The top of commit 4181fa4's RTL was synthesized again on the bank views of ``bank-route-3`` (``build/s4/views``) and built in ``build/s5_top`` with the flow files of commit a982146: the SRAMs at the ends of the top region, the clock gate group balance and the scan reorder after the tree. The placement is run ``top-place-7``, its clock tree stage ``top-cts-3`` and its global route ``top-route-2``. The tree's repair was run again from the balanced tree in ``build/s5_top_b`` with the scan reorder of commit 5f68ba8 and later (``top-cts-3b``).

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

The reorder of ``top-cts-3`` visited the groups nearest first, which left far groups to the end of a chain, and the hops back to them missed setup by up to 317 ps (``u_channel3.u_response.q[337]``, scan input). The reorder now visits the groups in the stitch's own band order, and ``make top-cts-resume`` applies it again from the balanced tree. The balance loop of the bank pins and zones took 31 rounds, correcting only the largest miss each round. It now corrects every early branch in a round.

On the balanced tree the worst hold misses before repair are the sensor's control inputs (-152.5 ps at the slow corner, since the sensor's clock comes 600 ps later through the ``apb_clk`` trunk across the die), the APB write data into the crossing registers (-28 ps), and the host request data into the intake registers (-93.6 ps). The intake registers' group arrives about 40 ps after the registers' mean, out of the 30 ps window for port registers, and the early and late derates add the rest. The group balance evens the groups' midpoints only.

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

The overflow left the middle of the top region. It now sits at the SRAMs: south of y = 50 um at the staging SRAMs (9,200 tracks) and north of y = 125 um at the wear SRAMs (5,600 tracks), and three quarters of it between x = 450 and 500 um, over and east of the east staging and wear SRAMs. The nets there are the staging SRAM's read data, the banks' response data and the host request data. The 10 um gap between the staging SRAMs holds their 1,100 pins, so their logic spread beside them and across them on M6, the only horizontal layer over an SRAM. The next floorplan (``top-place-8``) widens the staging gap to 30 um and the wear SRAMs' gaps to 24 and 20 um.
