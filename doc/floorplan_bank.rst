Bank floorplan
==============

The bank partition ``wcc_bank`` is a block of 175.5 x 171.18 um that routes on M1 to M5. Its six SRAMs stand in four columns at the west side, every SRAM with its pin edge facing east, and the logic fills the rest of the block up to the port edge. All signal pins are on M4 at the east edge, which faces the center of the strip. The two east banks are placed mirrored about the y axis, so that one pin placement serves all four.

The flow is OpenROAD-flow-scripts with the settings in ``flow/wcc_bank/config.mk``. You build the stages from the project root in this order, and each one starts again from the database of the one before:

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``make bank-synth``
     - synthesis
   * - ``make bank-floorplan``
     - floorplan, SRAM and pin placement, scan flop swap, power grid
   * - ``make bank-place``
     - placement, scan stitching and setup repair
   * - ``make bank-cts``
     - clock tree and repair of setup and hold
   * - ``make bank-global-route``
     - global routing with repair of slew, capacitance and setup
   * - ``make bank-route``
     - detailed routing from the global route's database, fill cells
   * - ``make bank-final``
     - final report with extracted parasitics, ``6_final.odb`` and ``6_final.gds``
   * - ``make bank-views``
     - LEF and Liberty of the routed block for the top
   * - ``make bank-signoff``
     - the sign-off run on the routed block

They write into ``build/wcc_bank/``, or into the folder that you give as ``BANK_WORK``. ``make bank-picture`` writes the layout pictures of the placed block to ``build/wcc_bank/pictures/``, and ``make bank-picture-routed`` the picture of the routed one.

Outline
-------

The height of the block is set by the strip and is the same as in the plan. The width was set from the synthesized area, with the scan flops in, at the 53% utilization that the requirements set for a partition, when the netlist had no clock gates. The plan assumed about 22,000 cells a bank, and synthesis of that RTL gave about 56,500 at ``EVICT_SLOTS`` = 4.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 175.5 x 171.18 um
   * - Core
     - 174.42 x 170.1 um, 0.54 um inside the die
   * - Cells at synthesis, with clock gates
     - 38,564, of which 10,242 flip-flops and 289 clock gates
   * - Cells at synthesis, without clock gates, ``EVICT_SLOTS`` = 4
     - 56,507, of which 10,242 flip-flops
   * - Cells at synthesis, without clock gates, ``EVICT_SLOTS`` = 8
     - 70,096, of which 12,752 flip-flops
   * - Standard cell area with scan flops and taps, clock gates in
     - 6,506 um2
   * - SRAM area
     - 7,876 um2
   * - Utilization at floorplan, clock gates in
     - 48%

All cell counts are the flow's own synthesis statistics. The clock gates remove the hold multiplexer in front of every enabled register, so the gated netlist fills 48% of the block. Its own 53% width would be 159.3 um, which leaves a strip of only 39 um between the tag SRAM and the port edge. That strip carries every net from the SRAM pockets to the eviction slots in the south-east, and a trial global route at that width, with ten rerouting passes, overflowed 4,554 edges against 1,559 at 175.5 um. The width therefore stays at 175.5 um.

At that width the bank starts at 48% at floorplan and 49.2% after global placement (run ``bank-chain-1``), and so misses the required 53% start. The miss stands as an open item in the pending list (``signoff/pending``, key ``wcc_bank-utilization``), and the floorplan check holds the bank to 53% (Top floorplan, Checking the floorplan).

SRAM placement
--------------

Every fakeram has all its signal pins on the west edge, on M4, and its supply pins run across it on M4. Each SRAM is therefore mirrored (``MY``), which turns its pin edge to the east and keeps its supply pins horizontal, so that the M5 straps cross them. A rotated SRAM would have vertical supply pins under vertical straps and could not be joined to the grid.

The 424 um of pin edge of the six SRAMs cannot all face open logic in a 171 um high block. The SRAMs therefore stand in four columns with a 12 um pocket in front of each inner pin edge. A pocket carries the SRAM's nets north and leaves room for about five hold buffers at every SRAM pin.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - SRAMs, south to north
   * - A
     - 0.54
     - Data quarter 0, data quarter 1
   * - B
     - 29.27
     - Data quarter 2
   * - C
     - 58.0
     - Data quarter 3
   * - D
     - 86.72 (tag SRAM), 103.25 (mask SRAM)
     - Mask SRAM, tag SRAM

Column A stands full height, because nothing lies west of it. Columns B to D stand on the south edge and end at 89.6 um or lower, so the nets of every pocket leave north into one open band, about 80 um high, that runs from column A to the ports.

The mask SRAM is 16.5 um narrower than the tag SRAM above it and stands flush with the tag SRAM's east edge, so that the two pin edges form one line and nothing lies under the tag SRAM's east part. With the mask SRAM flush with the column's west edge (run ``bank-chain-2``), the corner east of it, under the tag SRAM, was closed to the north and held 1,447 cells of the mask and merge logic. Their nets to the band north of the tag SRAM ran around its east end, and after the detailed route 264 nets longer than 40 um were more than twice their bounding box plus 10 um, the longest 268 um against 70 um, with 522 ps in one wire of the merge stage. A soft placement blockage now covers the corner west of the mask SRAM, which is reached only through the pocket in front of column C. It is soft like those of the pockets, because the rows there keep their end cells, which the detailed placement's check fails inside a hard blockage.

Soft placement blockages cover the pockets behind columns B to D up to the top of the data SRAMs. Global placement keeps ordinary logic out of them, because cells there would reach the east side only across the SRAMs, while hold and repair buffers can still be placed in them.

The data quarters sit beside the merge logic that reads and writes them, which fills the band above the pockets. The tag SRAM stands in column D, the column nearest the ports, with its pins facing the queue and the tag stage in the east part of the block. The tag stage sends the chosen row to all data and mask SRAMs in the same cycle, and its place between them and the ports keeps that path short.

The placement is made by ``flow/wcc_bank/macros.tcl``, which finds the SRAMs by their masters and takes the column positions from the core and ``BANK_SRAM_POCKET``.

Pins
----

The 1,910 signal pins sit on M4 tracks along the east edge, at an average pitch of 0.088 um, which uses about every second track. They are placed in a fixed order by ``flow/wcc_bank/pins.tcl``, from north to south:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - Request
     - ``req_valid``, ``req_opcode``, ``req_addr``, ``req_tag``, ``req_wear``, ``req_credit``, then ``req_data`` and ``req_be`` byte by byte
     - 644
   * - Response
     - ``rsp_valid``, ``rsp_ready``, ``rsp_tag``, ``rsp_status``, then ``rsp_data`` and ``rsp_mask`` byte by byte
     - 590
   * - Control and scan
     - ``rst_n``, ``ctrl_*``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 44
   * - Eviction
     - ``release_*``, ``evict_valid``, ``evict_ready``, ``evict_index``, ``evict_addr``, then ``evict_data`` and ``evict_mask`` byte by byte
     - 631

Requests and responses lie in the north half, toward the host side of the top, and evictions in the south half, toward the media side. Each data byte is followed by its mask bit, so a byte lane of the top's router or scheduler meets its bank pins in one place. ``clk`` stands alone at mid-edge, at 85.59 um, with 0.25 um free on each side.

Power grid
----------

The grid has M1 and M2 followpins under the rows and M5 straps of 0.12 um on a 5.4 um pitch. The M5 straps are the block's supply pins, and they run over the SRAMs, where V4 vias join them to the SRAMs' M4 supply pins. The straps stand at these x positions, measured from the bank's west edge:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps (um)
   * - ``VDD``
     - 1.35 + 5.4 k, k = 0 to 32
   * - ``VSS``
     - 4.05 + 5.4 k, k = 0 to 31

The die width is 2 x 1.35 + 32 x 5.4 um, so the pattern maps onto itself when the bank is mirrored. The top can therefore drop its via stacks from M8 at the same x offsets on all four banks, every 10.8 um along each strap. One strap is missing: the ``VDD`` strap at 17.55 um lies in the row-free margin beside column A over its whole height, so the grid generator leaves it out. In a mirrored bank it is at 157.95 um. The top's stacks must skip that position.

The top's ``VDD`` stacks stand at y = 2.7 + 10.8 k um and its ``VSS`` stacks at y = 8.1 + 10.8 k um, k = 0 to 15, on every strap of the bank. The top also lands one taller stack on every strap of both nets at the bank's mid-height, y = 85.59 um, seven cut rows tall. That gives 544 stacks a net, and the bank's own IR-drop run takes exactly these points as its sources (``[power]`` in ``signoff/wcc_bank.toml``, written by ``scripts/bank_ir_sources.py``), so that the drop along a strap between two stacks is charged to the bank's 1%.

A landing needs only the strap itself under it, since the top draws no M5. Each strap is one pin shape from the lowest row to the highest, over the SRAMs too, and all 1,088 points lie on a strap of their net in the routed block of run ``bank-route-6``, so the grid needs no change for them.

No row lies under column A, so its straps (``VDD`` at 1.35, 6.75 and 12.15 um, ``VSS`` at 4.05, 9.45 and 14.85 um) touch only the M4 supply pins of the two column A SRAMs. Without more, they would form a piece of the grid of their own, and the grid check would then judge every row of the block cut off from it, as it did in run ``bank-route-2``. Two M4 bars in the 1.824 um gap between those SRAMs bridge them: ``VDD`` at y = 85.452 um from x = 1.35 to 22.95 um and ``VSS`` at y = 85.74 um from x = 4.05 to 20.25 um, each joined by single vias to its net's straps over column A and to the first strap of its net over the rows. The bars are 24 nm wide and lie on M4 tracks between the rails. They are drawn before the grid generator runs, which then takes them as obstructions.

The grid is built by ``flow/scripts/pdn.tcl``, which takes the layer, width, pitch and first position from ``PDN_STRAP_*`` and adds the bridge.

Clock tree
----------

The tree is built by the flow's tree builder from the ``clk`` pin at mid-edge, with clusters of at most 20 sinks within 20 um. At the stock diameter of 50 um, the dense eviction slots near the south-east corner were clocked up to 100 ps after the rest of the block. The 289 clock gates (``wcc_clock_gate``) are instances in the netlist, and the builder grows a tree below each of them and balances it against the free registers. The gates' test enable is ``scan_mode``, so they are open in both sign-off modes of the scan test.

Two hooks complete the tree:

- ``flow/scripts/cts_prepare.tcl`` runs before the tree is built. It sets the clock wire estimate to M5, which carries the trunks, and takes the six SRAM clock pins off the clock net, so that the builder does not give the SRAMs a tree of their own.
- ``flow/scripts/cts_repair.tcl`` runs after it. It hangs each SRAM clock pin on the nearest leaf net of the ungated register tree, reads ``sdc/wcc_bank.sdc`` again, so that the port delays count from the registers' mean arrival, and repairs setup and then hold at the slow and fast corners. The flow's own repair after the tree is switched off (``SKIP_CTS_REPAIR_TIMING``), because it would run before the constraints are read again.

Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform bars with every other ``*xp*`` cell. Nearly every scan hop (``QN`` to the next ``SI``) starts below the 10 ps hold uncertainty, and one delay cell covers a hop that takes a chain of buffers otherwise. Hold is repaired without a margin, because with 5 ps and buffers only the repair stopped at its buffer limit (RSZ-0060) after 9,455 buffers.

Port budgets
------------

Every bank port is registered on both sides of the link, so a port budget is the part of the cycle that the top's side uses. It is derived from a flip-flop and up to 300 um of buffered wire at the top, timed at the slow corner with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ps)
   * - Clock-to-output of the top's SDFHx1, lightly loaded
     - 52
   * - 300 um of wire in six 50 um stages of BUFx4
     - 330
   * - Setup of the top's capturing SDFHx1
     - 37
   * - Input budget, 52 + 330, rounded up
     - 400
   * - Output budget, 330 + 37, rounded up
     - 400

Both budgets are counted from the mean clock arrival at the bank's registers, with ``at_mean_arrival``. The minimum budgets are 0, so hold inside the bank does not rely on the top's clock-to-output. In shift mode every port gets a quarter of the 10 ns period.

Constraints
-----------

``sdc/wcc_bank.sdc`` holds the clock, the derates, the drivers and loads and the port budgets, and it is the flow's SDC. It leaves ``scan_en`` and ``scan_mode`` free, so that shift paths get timed and repaired with the functional ones. ``sdc/wcc_bank_func.sdc`` holds both at 0 and ``sdc/wcc_bank_shift.sdc`` holds both at 1 with a 10 ns clock. Uncertainty is 35 ps for setup and 10 ps for hold. Cells and nets carry a 5% derate. The SRAMs have a typical view only and carry 10% on their delays and a 10% later setup.

Scan
----

After the floorplan, ``flow/scripts/scan_swap.tcl`` rebuilds every ``DFFHQNx*`` as the ``SDFHx*`` of the same drive, because the kit's ``scan_replace`` fails on ASAP7. After global placement, ``flow/scripts/scan_stitch.tcl`` cuts the flops into four bands of equal count from south to north and stitches each band into one chain. A chain runs west through the upper half of its band and back east through the lower half, so both of its ends lie near the scan pins. The flops have only an inverted output, so every chain inverts at each stage. No chain ends on a synchronizer's first stage. After the tree is built, ``flow/scripts/scan_reorder.tcl`` orders the inside of each chain again, leaf net by leaf net of the tree, and keeps each chain's flops and both of its ends, because a hop between leaf nets sees their skew and both branches' derates. On the placement of run ``bank-route-3`` it cut the hops between leaf nets from 8,322 to 1,146, the endpoints that missed hold after the tree from 6,035 to 2,686, and the hold buffers from 5,160 to 1,890 (run ``bank-route-4``).

Routing
-------

Signal nets route on M2 to M5 and clock nets on M4 and M5. The block has only two horizontal layers, M2 and M4, and every SRAM column blocks them up to 89.7 um, so all east-west traffic between the SRAM pockets, the merge logic and the port edge shares the band above the columns and the strip east of the tag SRAM. With the stock reserve of 25% on every layer, global routing overflowed in that band. The horizontal layers therefore keep 85% of their tracks for global routing and the vertical ones 75% (``GRT_LAYER_ADJUSTMENTS``, applied by ``flow/scripts/grt_layers.tcl``).

The tree builder gives its upper nets double spacing. Beside the dense port pins at mid-edge the router could remove its last overflow only by dropping that rule on the root net, after 30 rerouting passes. The hook therefore takes the rule off every clock net before global routing (``GRT_CLEAR_CLOCK_NDR``).

Timing views
------------

``make bank-views`` writes the abstract LEF and the Liberty of the routed block at the slow, typical and fast corners into ``build/views/``, as ``wcc_bank.lef``, ``wcc_bank_SS.lib``, ``wcc_bank_TT.lib`` and ``wcc_bank_FF.lib``. Each corner is written in an OpenROAD session of its own, because with several corners loaded the fast view gets the slow clock-to-output. The views are written from ``sdc/wcc_bank_views.sdc``, which sets no driving cells, because the timing model would otherwise add the clock driver's delay to every arc. The flow reads a stage's constraints and parasitics by the database's name, so the rule copies ``6_final.odb`` and ``6_final.spef`` under the name ``6_views`` first.

Layout pictures
---------------

``make bank-picture`` writes three pictures of ``3_place.odb``: ``bank_cells.png`` with the placed cells, ``bank_grid.png`` with the grid and pins, and ``bank_rudy.png`` with the estimated routing demand. ``make bank-picture-routed`` writes ``doc/images/bank_routed.png`` of ``6_final.odb`` with the signal wires.
