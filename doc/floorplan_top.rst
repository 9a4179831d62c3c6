Top floorplan
=============

The top level ``wcc_top`` is a strip that holds the four bank partitions in a row, the top's own logic and SRAMs between the inner banks, and the power-fail sensor at the east end. The host pins are on the north edge and the media pins on the south edge, both centered on the strip, and the APB and scan pins are on the west edge. Signals route on M2 to M7, with only M6 and M7 over the banks, and M8 and M9 carry power.

The flow is OpenROAD-flow-scripts with the settings in ``flow/wcc_top/config.mk`` and the hooks next to it. You build the stages from the project root with ``make top-synth``, ``make top-floorplan``, ``make top-place``, ``make top-cts`` and ``make top-global-route``, which write into ``build/wcc_top/`` (``TOP_WORK=DIR`` moves them). Each stage runs again only when the checksum of its inputs and settings differs from the one that its last run stored (``make stages`` lists them), and every later stage follows it. The detailed route runs in three parts (``make top-route-part1`` to ``top-route-part3``), each from the database that the part before saved, so that a route longer than a session resumes at the part that did not finish. ``make top-picture`` draws the placed top into ``doc/images/top_placed.png``.

The bank comes in as a hard macro from ``build/views/wcc_bank.lef`` and its Liberty at the slow and fast corners. You can point the flow at other views with ``BANK_VIEWS=DIR`` on the make command line.

Outline
-------

The strip is sized from the bank abstract. The widths below are those of the current bank, which is 175.5 x 171.18 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - x (um)
   * - West pin strip
     - 12
     - 0 to 12
   * - Bank 0
     - 175.5
     - 12 to 187.5
   * - Channel
     - 12
     - 187.5 to 199.5
   * - Bank 1
     - 175.5
     - 199.5 to 375
   * - Top region
     - 140
     - 375 to 515
   * - Bank 2, mirrored
     - 175.5
     - 515 to 690.5
   * - Channel
     - 12
     - 690.5 to 702.5
   * - Bank 3, mirrored
     - 175.5
     - 702.5 to 878
   * - Sensor end
     - 30
     - 878 to 908

The die is 908 x 227 um, 4:1, and the core is 0.54 to 907.416 um by 2.16 to 225.18 um (``DIE_AREA`` and ``CORE_AREA`` in the configuration). The banks stand at y = 28.08 to 199.26 um, centered in the core on a multiple of 2.16 um above its south edge, which keeps them on the rows and their pins on the M4 tracks. That leaves bands of rows 25.92 um high above and below them, open on every layer. The channels take the full 12 um that the plan allows. Each holds the channel stage of its outer bank, about 1,850 flip-flops, and with 2 um kept free beside each bank only 6 um of rows were left in a 10 um channel. There the stage filled the channel's north end to over 90%, and the clock tree's buffers could not be legalized (DPL-0036). The banks are 175.5 um wide because each synthesizes to far more cells than planned (Bank floorplan, Outline). The top region is 140 um because the top synthesizes to about 58,800 cells, of which 12,249 are flip-flops, in place of the planned 16,000. In a top region of 100 um its cells would have filled the free area of the top region to about 75% before any buffering. ``TOP_REGION`` in the configuration sets the width, and the die follows.

The bank width of 175.5 um is 2 x 1.35 + 32 x 5.4 um, so a mirrored bank's supply straps fall on the same x positions as an unmirrored bank's, and one via stack grid serves all four.

``TOP_DIE_HEIGHT`` sets the die's height (default 227 um), and the bands and the top region follow it. The M8 straps keep their offset from the banks' south edge, the bumps repeat up the whole die, and the M5 blockage over a bank stops at the bank's edge where a band of rows lies beyond it. At 227 um global routing converged after seven passes with M2 to M6 at most 26% used, against seventeen passes and 43% for the retired die of 175 um, in which the banks filled the core's height (run record Top outline study).

Macros
------

``flow/wcc_top/macros.tcl`` finds every macro by its master and places and locks it. The macro placer then finds nothing to move.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Pin edge
   * - ``u_bank0``, ``u_bank1``
     - R0
     - 12, 28.08 and 199.5, 28.08
     - east
   * - ``u_bank2``, ``u_bank3``
     - MY
     - 515, 28.08 and 702.5, 28.08
     - west
   * - Staging SRAMs (``fakeram7_64x256``)
     - MY and R0
     - 389, 2.16 and 467.75, 2.16
     - toward the center, each 14 um from its inner bank
   * - Wear SRAMs (``fakeram7_256x32``)
     - MY (west pair), R0 (east pair)
     - 389, 409.36, 472.28 and 492.64, all at 183.168
     - toward the center, the SRAM beside each lane across a 12 um gap to the back of the other
   * - ``u_sensor``
     - R0
     - 885.504, 119.088
     - west

A soft placement blockage covers the east end (``TOP_BLOCKED_ENDS``), so that the top's own logic stays out of it during global placement while repair and clock buffers can still be placed there. The clock trunk hook removes it before the tree is built. The west strip is left open for the APB slave beside its pins.

Each outer bank's channel stage belongs in its channel, but the timing-driven placer put the west stage's whole response half and half of its evict half in the top region, 190 um from the rest of the stage (run ``top-place-5``). The stage's clock gates then drove registers on both sides of bank 1, and the tree left 665 ps of skew between them. A fence in global placement diverged (GPL-0305). So ``flow/wcc_top/channel_place.tcl`` lays every cell of ``u_channel0`` and ``u_channel3`` out in its channel's rows before global placement, evenly and in the order of the height of the bank pins on its nets (a cell without one takes the mean height of the stage cells that it shares nets with). The cells stay FIRM through global placement, and ``flow/wcc_top/channel_pull.tcl`` releases them afterwards, ahead of the scan stitch. The stage fills about half of the channel's rows, and detailed placement legalizes it there. Moving only the stray cells at their own height left bands of the channel too full to legalize (DPL-0036).

Every link between a channel stage and the top region crosses an inner bank, about 190 um of M6, which a channel flip-flop cannot drive within the slew limit. Left to slew repair, each link got about four buffers along the wire, nearly 7,000 in all, most of them over the banks, where no rows are, and detailed placement could not legalize them. Before slew repair, ``flow/wcc_top/link_buffers.tcl`` removes the buffers that global placement's own repair left over the banks and drives each link with one ``BUFx6f`` beside its driver (``TOP_LINK_BUFFER``), in the channel for the links toward the top region and in the top region for those toward the channel. Slew repair then found 316 misses and added 484 buffers (run ``top-place-6``). The flow estimates signal wires with the average of M4 to M6 (``flow/wcc_top/parasitics.tcl``) in place of the platform's M2 to M7, because the top's long nets run on M6. Before each detailed placement, ``flow/wcc_top/bank_evacuate.tcl`` moves any cell that repair left over a bank to the nearest rows east or west of it, at its own height.

Every bank's pins face the top region, so one pin placement serves all four. The inner banks' pins are spread evenly over the full height of their edges, and their buses cross the top region from east to west on M2, M4 and M6. About 5,400 nets cross the region's middle and about 3,200 its edges (from the nets' bounding boxes on the placement of ``top-place-12``). The SRAMs block M1 to M4, so they stand at the north and south ends of the region, beside its east and west edges, and leave the middle columns, from 422 to 468 um, open on every layer over the full height. A 14 um lane (``TOP_SRAM_LANE``) between each SRAM and its inner bank carries the turns of the roughly 500 bank pins beside the SRAM on M3 and M5, about 510 tracks. Every SRAM's pins face the region's center, and the gap in front of the pins holds the SRAM's own logic. With the wear SRAMs stacked in two columns above the staging SRAMs, the buses had to cross the region through the 12 um gap between the columns, and global routing kept about 31,000 tracks of overflow there (run ``top-route-1``). With both SRAM rows in the middle columns, 22,000 tracks of overflow remained after five rip-up passes, in the middle band and over the SRAMs, where only M6 runs east and west (run ``top-route-2``), and wider pin gaps doubled it (run ``top-route-3``). With the SRAMs beside the lanes and the cells spread at a target density of 0.45, a trial global route before the tree left 373 tracks of overflow after five passes, against 1,147 for the middle rows at the same density (run record Top routing 3).

Over the banks and the SRAMs M6 is the only east-west layer, and it carries only straight wires there, with no pin access. With 10% of it in reserve, global routing after the tree did not converge: its overflow went from 268 tracks after ten rip-up passes to 1,088 after twenty, all of it east-west and all in gcells where only M6 runs that way (run ``top-route-5``). M6 therefore keeps no reserve, and the global route after the tree converges to no overflow after about fifteen passes (runs ``top-route-6`` and ``top-route-7``, run record Top routing 4).

The bank's own obstruction leaves a little of its south and north edges open, and the core leaves 2.16 um of die below the banks and 1.66 um above them, with no rows. The global router took those strips for channels and ran about 27,500 um of M2 and 21,000 um of M4 there, among them channel links that then missed their slew limit on M2's resistance (run ``top-route-7``). ``flow/wcc_top/bank_obstructions.tcl`` therefore closes M5 over each bank's columns for the die's full height and M1 to M4 in the strips beside each bank, ending 1 um short of the pin edge, so that every east-west wire across a bank takes M6 or M7. With the strips closed the global route still converges, to no overflow after seventeen passes, with M6 40% used (run ``top-route-9``, run record Top routing 5).

After global routing, ``flow/wcc_top/post_grt.tcl`` repairs slew, capacitance, setup and hold on the global route's own parasitics, moves the cells that repair left over a bank to the rows beside it, legalizes only the new and resized cells and routes their nets again. Placement estimates had misjudged the top's long nets both ways: on the global route of ``top-route-7`` they read setup -58.2 ps where the global route's parasitics read -212.4 ps. On ``top-route-9`` the hook took setup from -121.4 to -17.2 ps, hold at FF from -60.9 to +5.0 ps and slew misses from 817 to 141.

In the first detailed pass 94% of the router's violations stand in the top region, most in its middle band between the SRAM rows, where the buses that cross the region run on M2, M4 and M6 and the gated clock trees of the 64 staging rows overlap (run ``top-route-8``). That band, not the channels, decides whether the top routes; closing the strips beside the banks did not thin it (70,341 violations after the first pass of ``top-route-9``).

The staging buffer's 64 lines stand as an array above the staging SRAMs (``flow/wcc_top/staging_place.tcl``), held through global placement and legalized in place. Each line takes a strip of six rows from 8 um east of bank 1 to 8 um west of bank 2, and each of its 116 bits the same column in every strip, 6.2 um apart, with the line's clock gates and its read select register in the middle of its strip. Placed freely, each bit's registers gathered at that bit's read select, so every line spread over the whole region, 40 um from its centre on average in x and 45 um in y, and with it two gated clock trees and a read select per line. The array takes 27% of the global route's demand off M2, 17% off M3 and 13% off M4, and the tree needs 22% fewer hold buffers (runs ``top-tall-3`` and ``top-tall-7b``, run record Top routing 7). Global placement runs without its routability mode, which inflated the cells beside the held array round after round until the placement diverged (GPL-0305).

Pins
----

``flow/wcc_top/pins.tcl`` places every signal pin on a track in a fixed order, with the edge helpers of ``flow/scripts/floorplan_util.tcl``. The host and media spans are 70 um wide and centered on the die at x = 452 um. Data buses are laid byte by byte, each byte followed by its mask or enable bit.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Span (um)
   * - ``host_req_*``, ``host_req_ready``, in two halves around the clock
     - north
     - M5
     - 417 to 487
   * - ``clk``, ``rst_n``
     - north
     - M5
     - 451.8 to 452.2
   * - ``host_rsp_*``
     - north
     - M7
     - 417 to 487
   * - ``media_wr_data`` and ``media_wr_mask``
     - south
     - M5
     - 417 to 487
   * - ``media_wr_valid``, ``media_wr_ready``, ``media_wr_addr``, ``media_busy``
     - south
     - M7
     - 417 to 487
   * - ``apb_*``
     - west
     - M4
     - y = 115.5 to 223
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, chain by chain
     - west
     - M4
     - y = 4 to 111.5

Bank routing blockages
----------------------

The bank's LEF closes M1 to M5 over the whole bank with one obstruction per layer. The global router takes a hard macro's M5 obstruction as a loss of about 45% of the M6 tracks above it as well, and M6 is the only east-west layer over the banks. In trial global routes of the ``top-place-5`` placement (run record Top bank blockage trial), the router counted 2.51 million M6 track edges over the die with the bank's own LEF, 4.31 million without its M5 obstruction, and 4.33 million with the banks taken out. The top therefore reads a copy of the bank's LEF without the M5 obstruction (``make top-bank-lef`` writes it into the top's work folder), and ``flow/wcc_top/bank_obstructions.tcl`` closes M5 over each bank with a routing blockage of the same box in the floorplan. With only M6's 10% reserve and no rip-up pass, the first route overflowed by 556,000 with the bank's own LEF and by 36,000 with the copy and the blockages. Sign-off reads the bank's own LEF and GDS.

Sensor keep-out
---------------

The sensor has a 4 um halo on every side, from 881.504 to 904.504 um in x and 115.088 to 147.088 um in y. ``flow/wcc_top/keepouts.tcl`` runs before the taps and gives the sensor an instance halo, which the row cutter takes, and a placement blockage of the same box, so no row, tap or cell lies in it. The same script puts routing blockages on M1 to M7 over the halo and the sensor. On M4 and M5 it leaves one corridor open at the west side, from the halo's edge to the sensor's signal pins, over the pins' band from 128.57 to 134.97 um in y. The corridor ends at the pins.

The sensor's views are in ``macros/power_fail_sensor/``. Its signal pins, inputs and outputs alike, are M4 bars 0.24 um long at its west edge, 0.384 um apart, which lie on M4 tracks when its origin is on a 0.048 um grid, as the macro placement keeps it. Its obstruction leaves M4 open over the pins' band for their length. Outputs on M5 at the edge had no access point for the router (DRT-0073). Its supply pins are M8 bars, each within M8's maximum width of 2 um. The ``VSS`` bar lies under a ``VSS`` strap of the top's M8 grid, and the five ``VDD_PFS`` bars lie under the sensor's own bump.

Power grid
----------

``flow/wcc_top/pdn.tcl`` defines the grid. ``flow/wcc_top/bumps.tcl`` then adds the bumps and the sensor's supply, checks the spacing of the bumps, lands a stack on every bank strap at the bank's mid-height, adds M5 straps at the row ends of the top region, and checks that every supply net is in one piece.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Width (um)
     - Position
   * - M1, M2
     - ``VDD``, ``VSS``
     - 0.018
     - followpins on every row
   * - M5
     - ``VDD``, ``VSS``
     - 0.12
     - pairs every 5.4 um wherever rows are, crossing the staging SRAMs' M4 supply pins
   * - M5
     - ``VDD``, ``VSS``
     - 0.12
     - pairs every 1.08 um over each wear SRAM, with their own stacks to M8
   * - M5
     - ``VDD``, ``VSS``
     - 0.12
     - 0.2 um inside each row end of the top region that lies more than 2.7 um from a strap of the net (see Row ends)
   * - M8
     - ``VDD``
     - 1.6
     - y = bank's south edge + 2.7 + 10.8 k
   * - M8
     - ``VSS``
     - 1.6
     - y = bank's south edge + 8.1 + 10.8 k
   * - M9
     - ``VDD``
     - 1.8
     - x = 7 + 5.6 k, k = 0 to 160
   * - M9
     - ``VSS``
     - 1.8
     - x = 9.8 + 5.6 k, k = 0 to 160

M9 is an even array of straps, so that no point of an M8 strap is more than 2.8 um from an M9 strap of its own net. Each net has 1.8 um of M9 in every 5.6 um, which at the kit's 0.401 ohm a square is 1.25 ohm a square along the straps. The first pass had 3.2 um straps every 50 um (6.3 ohm a square) and 16 um pads, both wider than the kit's 2 um maximum on M9, and the deck marked the pads (``M9.W.5``, 43 markers in sign-off run ``wcc_top_s8r1``). The array stops at the core's edges and around the sensor's bump, where an M9 obstruction keeps it out while the grid is built.

Every via array above M5 has a cut pitch of 0.078 um, and the arrays between M8 and M9 have 0.114 um. The generator's default arrays put the V6 cuts 0.034 um apart, under the 0.045 um that the kit's rules want, and its V8 arrays fail the kit's wire check.

Each bank is joined by via stacks from the M8 straps down to its M5 straps, wherever an M8 strap of a net crosses an M5 strap of the same net. Each stack is two cut rows tall (``add_pdn_connect -max_rows 2``), because a stack as tall as the 1.6 um M8 strap put an M6 pad across about 25 M6 tracks every 5.4 um, which took 30% of the M6 tracks over the banks. The top region's own stacks from M5 to M8 are built the same way. Every bank stands at the same height, so the stacks form the same fixed grid in every bank, whether mirrored or not. In the bank's own coordinates the grid is as follows.

.. list-table::
   :header-rows: 1

   * - Net
     - Stack rows, y (um)
     - Stack columns, x (um)
   * - ``VDD``
     - 2.7 + 10.8 k, k = 0 to 15
     - 1.35 + 5.4 k, k = 0 to 32, without 17.55
   * - ``VSS``
     - 8.1 + 10.8 k, k = 0 to 15
     - 4.05 + 5.4 k, k = 0 to 31

That is 512 stacks a net in each bank, one every 10.8 um along each strap, counted on the floorplan of the ``top-place-2`` run. The ``VDD`` column at 17.55 um is missing because the bank has no strap there, and it is missing at the same bank coordinate in the mirrored banks.

Each strap of both nets also gets a landing at the bank's mid-height, y = 85.59 um in the bank's coordinates, where the sign-off IR check charges the bank's current (see Static drop below). No M8 strap runs there, since the nearest ``VDD`` strap is 3.51 um above and the nearest ``VSS`` strap 1.89 um below. An M7 bar therefore runs on the M5 strap's axis from the nearest M8 strap of its net to the landing, and the landing drops to the M5 strap through seven rows of cuts.

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
     - Cuts
   * - M7 bar, from the M8 strap to the landing
     - 0.544 wide, 4.58 (``VDD``) or 2.96 (``VSS``) long
     - V7: 3 x 20 on each side of the generator's own two cuts
   * - M6 pad, centered on the landing
     - 0.544 x 0.544
     - V6: 7 x 7 to the bar
   * - M5 strap (the bank's)
     - 0.12
     - V5: 1 x 7 to the pad

0.544 um is the widest M6 and M7 that the kit's width tables allow, so seven cut rows at the 0.078 um pitch are the most that one pad holds. Because both nets land at the same height, their pads share one band of M6 tracks across each bank, 0.72 um tall with the spacing to a minimum-width wire, which is 11 M6 tracks. Counted on the regridded layout of run ``top-grid-2``, the supply shapes over a bank meet 163 of its 2,675 M6 tracks (6.1%), against 152 (5.7%) without the landings. The bars take M7 tracks only in the band between the two M8 straps around the middle, from 82.9 to 89.9 um in the bank, where a vertical wire finds 74% of the M7 tracks free, against 92% elsewhere over the bank. ``bumps.tcl`` draws the landings after the grid generator, finds the bank straps from each bank's own pins, and reports 128 landings a net for the four banks.

These 544 points a net are the ones that the bank's own IR run takes as its sources, and the grid above M8 does not move them.

Row ends
~~~~~~~~

The core's M5 pairs do not follow the macros, and the generator removes every core strap that enters a wear SRAM's 2 um halo. The rows of the top region stop 2 um short of each inner bank and each SRAM, so a row can end up to 5.4 um past its last strap of a net, and its followpins then carry the current of every cell at that end. ``bumps.tcl`` therefore looks at each row end inside the top region, and where the nearest strap of a net that crosses the row is more than 2.7 um away (half the pitch), it draws a strap of that net 0.2 um inside the end. The strap runs over every abutting row that ends at the same x, and takes copies of the nearest strap's stacks at the same heights: M2 to M5 at each followpin of its net and M5 to M8 at each M8 strap of its net. If a strap of the other net stands in the way, the new one moves inward by 0.048 um steps until it keeps 0.072 um from it. The rule reads only the rows and the generator's straps, so the result does not depend on the placement, and the flow stops if no strap of the net crosses every row of a run. On the 227 um die it draws these 13 straps:

.. list-table::
   :header-rows: 1

   * - Row end, x (um)
     - Beside
     - Rows, y (um)
     - New straps, x (um)
   * - 386.96
     - wear SRAM 0 and staging SRAM ``u_sram_hi``
     - 2.2 to 51, 181 to 225
     - ``VDD`` 386.70
   * - 424.28
     - staging SRAM ``u_sram_hi``
     - 2.2 to 51
     - ``VDD`` 424.54, ``VSS`` 424.73
   * - 470.23
     - wear SRAM 2
     - 181 to 225
     - ``VDD`` 469.97, ``VSS`` 469.78
   * - 482.65
     - wear SRAM 2
     - 181 to 225
     - ``VDD`` 482.91, ``VSS`` 483.10
   * - 490.59
     - wear SRAM 3
     - 181 to 225
     - ``VDD`` 490.33, ``VSS`` 490.14
   * - 503.01
     - wear SRAM 3
     - 181 to 225
     - ``VDD`` 503.46
   * - 513.00
     - bank 2
     - 26 to 201
     - ``VDD`` 512.74, ``VSS`` 512.55

The x figures are strap centers. The rows stop 2 um short of a bank, so the straps at bank 2 stand 2.26 um (``VDD``) and 2.45 um (``VSS``) from its pin edge. Each stack puts a 0.104 um M4 pad on its followpin, which takes the two M4 tracks nearest the rail, and 639 of bank 2's 1,910 pin tracks meet a pad of that pair. They are the same 639 tracks that the generator's pair at 508.44 um already met, and no pad stands within 2 um of the edge, so a pin on one of them must leave its track within 2.2 um of the edge rather than 6.3 um. At bank 1 no strap is added, since its pair at 378.84 um lies within 2.1 um of the row ends. Each new strap takes four M5 and four M3 tracks along its length, which is 8 of the 166 M5 tracks of bank 2's pin lane (TOP_STAGING_LANE) beside the staging array, and 40 M3 and 40 M5 tracks beside the wear SRAMs.

Bumps
~~~~~

Each bump is a 16 um square pad. A pad that wide cannot be drawn on M9, so its pin is made of its own net's M9 straps inside the pad's outline, three straps of 1.8 um by 16 um, which the pad layer above M9 joins. The kit's GDS layer map has no pad layer, so the pad itself is not drawn. Where the grid ends a strap inside an outline, ``bumps.tcl`` draws the strap on to the outline's edge.

.. list-table::
   :header-rows: 1

   * - Net
     - Rows, y (um)
     - Columns, x (um)
     - Bumps
   * - ``VDD``
     - 13.67, 63.67, 113.67, 163.67, 213.67
     - 35 + 50.4 k, k = 0 to 16
     - 85
   * - ``VSS``
     - 38.67, 88.67, 138.67, 188.67
     - 60.2 + 50.4 k, k = 0 to 16, without (866.6, 138.67)
     - 67
   * - ``VDD_PFS``
     - 135.09
     - 893.0
     - 1

The rows are 25 um apart and alternate between the nets, so each net repeats every 50 um up the die and every 50.4 um (nine M9 pairs) along a row, and a pad of either net sits centered on a strap of its own net. The nearest two pads of different nets are 35.5 um apart. ``bumps.tcl`` counts the rows from the banks' middle, 113.67 um on the 227 um die, so that a ``VDD`` row runs along the line where the sign-off IR check charges each bank's current (see Static drop below), and the rows reach to within 14 um of the north and south edges, over the wear and staging SRAMs. Six columns of pads, from x = 387.8 to 513.8 um, stand over the top region. At 234 mW, each ``VDD`` bump carries about 3.9 mA and each ``VSS`` bump about 5 mA.

The sensor's ``VDD_PFS`` comes from its own bump, centered over the sensor and over the five ``VDD_PFS`` bars of its M8 pin. Its pin is five M9 straps of 1.8 um, 16 um long, which V8 arrays at a cut pitch of 0.114 um join to the bars, and ``VDD_PFS`` has no other metal. While the grid is built, an obstruction keeps the core M8 straps off those bars, and is removed afterwards with the M9 obstruction around the bump. The grid generator stops the core M8 straps at the sensor's halo, so ``bumps.tcl`` extends the ``VSS`` strap on the sensor's axis across its ``VSS`` bar.

No two bumps may be closer than 35 um, center to center. ``bumps.tcl`` leaves out a core bump that would come closer than that to the sensor's bump, which on the 227 um die is the ``VSS`` bump at (866.6, 138.67) um, 26.6 um away. It then measures every pair of bumps in the block and stops the flow if any pair is closer than 35 um. On the 227 um die the nearest core bump is 53.4 um from the sensor's bump. On the retired 175 um die the first pass's sensor bump was 34.3 um from a core bump, and the check stops on that database.

Static drop
~~~~~~~~~~~

The sign-off IR check feeds each net at its bumps and charges each bank copy with the 44.34 mW of the bank's own run. It charges that current at the middle of each of the bank's M5 pin shapes, which are the bank's straps, so the whole current of a bank leaves each strap at the bank's mid-height. Without the landings that point is 3.51 um from the nearest ``VDD`` stack and 1.89 um from the nearest ``VSS`` stack, and on a 0.12 um strap and a two-cut stack that path alone cost 26 to 31 mV. With the landings about three quarters of a bank's current goes straight up the landing on its strap, at most 1.33 mA on one landing. In the bank itself the current is drawn all along its straps, and the drop on them is the bank's own, charged to its 1% by its run from the same points.

With this grid the check finds 9.1 mV (1.30%) on ``VDD`` and 10.7 mV (1.52%) on ``VSS``. A bank's mid-height drops 9.1 mV on ``VDD`` and 10.7 mV on ``VSS``, against 32.0 and 30.0 mV without the landings. The top region's cells drop at most 9.0 and 10.7 mV, the worst at the west end of the rows beside bank 1, against 16.3 and 15.9 mV at the ends of the rows beside bank 2 and the wear SRAMs without the row-end straps. The wear SRAMs drop at most 9.1 mV, the staging SRAMs 8.8 mV, the sensor's ground 8.7 mV and the sensor rail 0.016 mV. These figures are estimates on a regridded copy of the first detailed pass, and the run record Top grid has them in full.

Clock tree
----------

The core clock enters at the ``clk`` pin in the middle of the north edge. ``flow/wcc_top/clock_trunk.tcl`` runs ahead of the tree builder and builds the trunk from BUFx12f cells, which the table lists. The tree builder then works only below the taps, because it is given those nets alone. The hook adds the gated net behind every clock gate below them to that list, since the builder leaves a net that it is not given without a tree.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place
     - Drives
   * - ``clk_trunk_root``
     - under the ``clk`` pin at the north edge
     - ``clk_trunk`` down to the hub
   * - ``clk_trunk_hub``
     - middle of the top region, level with the bank clock pins (y = 113.67 um)
     - ``clk_hub``, to the core tap and the four bank branches
   * - ``clk_core_tap``
     - next to the hub
     - ``clk_core``, the root of the tree over the top's registers and SRAMs
   * - ``clk_bank1_driver``, ``clk_bank2_driver``
     - top region, 2 um from the inner bank's pin edge
     - the inner bank's clock pin
   * - ``clk_bank0_cross_driver``, ``clk_bank3_cross_driver``
     - top region, 2 um from the inner bank's pin edge
     - the wire over the inner bank, on M6 and M7
   * - ``clk_bank0_driver``, ``clk_bank3_driver``
     - middle of the channel, at x = 192.5 and 693.5 um
     - the outer bank's clock pin

The top's registers that the placer puts outside the top region get a tap of their own in each zone (``clk_west_strip_tap``, ``clk_west_channel_tap``, ``clk_east_channel_tap``, ``clk_east_end_tap``), fed from the outer bank's branch, through a buffer in the channel for the strip ends. Without these taps the tree builder clones the core tap for such distant groups and leaves the clones' nets without a tree. The builder also clones a tap to drive a tree of its own for the clock gates below it, so the balance hook stops only on a clone that drives more clock pins directly than one cluster holds.

``apb_clk`` enters at the west edge and clocks the APB slave in the west strip and the west channel and the sensor at the east end, across all four banks. Left to the tree builder, its buffers landed over bank 0, half a bank from the nearest row, and could not be legalized. The trunk hook therefore runs an ``apb_clk`` trunk level with the pin, with a BUFx12f repeater in the west strip, the west channel, both sides of the top region, the east channel and the east end, and gives each zone that holds ``apb_clk`` registers a tap of its own (``apb_clk_west_strip_tap`` and so on). The sensor's clock pin is driven by the east end's tap.

The tree builder takes its wire estimate from M5 and builds the core tree from BUFx12f cells, in clusters of at most 20 sinks within 20 um. The SRAM clock pins are taken off the tree before it is built and then hung on the nearest leaf, so that each SRAM is clocked with the registers around it rather than on a macro tree of its own.

``flow/wcc_top/clock_balance.tcl`` then balances the tree at the slow corner. The tree builder balances the registers behind one clock gate among themselves, but not the gates against each other or against the registers that no gate drives. On the first balanced tree (run ``top-cts-2``) the host intake registers arrived 148 ps after the registers' mean, the ungated ones 76 ps before it, and the arrivals of the 228 groups spread over 300 ps. So the port registers missed their 30 ps window, and hops between groups missed hold. ``flow/wcc_top/clock_groups.tcl`` first takes each clock gate's registers and each leaf net of ungated registers as one group, and adds BUFx2 delay cells ahead of the gate, or ahead of the ungated registers on that leaf net, to every group that arrives more than ``TOP_CLOCK_GROUP_TOLERANCE`` (15 ps) before the latest group. A tighter tolerance made single cells overshoot, and the latest group then moved up in every round.

The hook then balances the zone taps and the banks against the top's registers. The core group is every register below the core tap and its clones. Each zone tap's registers must arrive within 10 ps of the core group's. A bank's registers are clocked later than its clock pin by the bank's insertion delay, which the hook takes from the bank's slow view as the midpoint of the rising edges of its two clock tree paths. Each bank clock pin must therefore arrive that much ahead of the mean arrival at the top's registers, within ``TOP_BANK_CLOCK_TOLERANCE`` (10 ps). Where a bank pin or a zone is early, the hook adds BUFx2 delay cells ahead of that branch's last driver. Where one is late, it adds them ahead of the core tap and its clones together, which delays the whole core group. Each round corrects half of each miss, and a round that delays the core group moves nothing else, since every bank's target moves with it. The hook then orders the scan chains again (below), reads the constraints again, so that the port delays count from the registers' mean arrival, keeps the balanced tree as ``4_1_balanced.odb``, and repairs setup and hold (``flow/wcc_top/clock_repair.tcl``). Hold repair can reach the repair's buffer limit (RSZ-0060). The stage then goes on with the hold misses that remain and reports them. ``make top-cts-resume`` runs the repair again from ``4_1_balanced.odb`` without building the tree again.

Constraints
-----------

``sdc/wcc_top_func.sdc`` and ``sdc/wcc_top_shift.sdc`` hold the two modes, in ps and fF, and the flow reads the functional one.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``core_clk`` on ``clk``
     - 1,176 ps
     - 10,000 ps
   * - ``apb_clk`` on ``apb_clk``
     - 10,000 ps
     - 10,000 ps
   * - ``scan_en``, ``scan_mode``
     - 0
     - 1
   * - Host ports
     - 470 ps
     - 2,500 ps
   * - Media ports, ``media_busy`` included
     - 590 ps
     - 2,500 ps
   * - APB ports
     - 5,000 ps
     - 5,000 ps
   * - Scan ports, a quarter of the chain's clock
     - 294 ps, chain 21 2,500 ps
     - 2,500 ps
   * - ``rst_n``, bounded from the port
     - 1,176 ps
     - 7,500 ps
   * - ``apb_rst_n``, bounded from the port
     - 10,000 ps
     - 10,000 ps
   * - Crossings between the clocks, both ways
     - 1,176 ps
     - 1,176 ps
   * - Sensor ``warn`` to its synchronizer
     - 1,176 ps
     - 1,176 ps

Port delays count from the mean clock arrival of ``at_mean_arrival``, with a minimum of 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. Uncertainty is 35 ps for setup and 10 ps for hold. Cells and nets carry a 5% derate. The SRAMs have a typical view only and carry 10% on their delays and a 10% later setup, and so does the sensor, whose views hold the same figures at every corner. The bounded paths use ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, and each exception has its reason above it in the file.

Scan
----

The shared hooks make scan flops of the plain flops after the floorplan and stitch the top's six chains after global placement, five on ``core_clk`` (chains 16 to 20) and one on ``apb_clk`` (chain 21). Chains 0 to 15 pass straight from the scan ports to the banks' scan pins. Once the tree is built, ``flow/scripts/scan_reorder.tcl`` orders the inside of each chain again, leaf net by leaf net of the tree, nearest first, and keeps each chain's flops and both of its ends. On the balanced tree of run ``top-cts-2``, before hold repair, all 3,012 scan hops within one leaf net met hold, and 6,574 of the 12,943 hops between leaf nets missed it. The reorder cut the hops between leaf nets to 1,818 and those that missed hold to 928.

``flow/wcc_top/scan_out_gates.tcl`` gates each of the 22 scan outputs with ``scan_mode`` beside its pin, so that the outputs are 0 in functional mode, and drives each pin through a ``BUFx4_ASAP7_75t_R`` (``TOP_PORT_BUFFER``), since sign-off wants a buffer at every port that switches. The chain's last net gives up the pin's name: the Verilog writer joins a net that bears a port's name to the port, so a written netlist drove ``scan_out[8]`` to ``scan_out[15]`` from both the gate and the chain, and the scan shift simulation latched unknown values on the chains of banks 2 and 3 (run record Top routing 4). ``flow/scripts/port_net_names.tcl`` renames any such net.

The flow's constraints hold ``scan_en`` and ``scan_mode`` by case analysis, so no repair sees them, and after the tree ``scan_en`` drove 15,965 pins straight from its input buffer. Before global routing, ``flow/wcc_top/pre_grt.tcl`` lifts the case analysis for one slew and capacitance repair, which gives both nets a buffer tree (820 buffers in 117 nets on the tree of ``top-cts-5``, largest fanout 60 afterwards), sets it again and legalizes the new cells only. On an older database the same hook renames the nets and buffers the scan output pins. Unbuffered, ``scan_en`` kept the global route's antenna check busy for over 50 minutes on that one net.

Checking the floorplan
----------------------

``scripts/check_floorplan.tcl`` reads a placed database of either level and the level's ``config.mk``, and fails unless the design meets the floorplan and scan targets. It finds the level from the block's name. You run it with

.. code-block:: sh

   FLOORPLAN_ODB=build/wcc_top/results/asap7/wcc_top/base/3_place.odb \
   FLOORPLAN_CONFIG=flow/wcc_top/config.mk \
   openroad -no_splash -exit scripts/check_floorplan.tcl

``make check-floorplan-top`` does the same on the placed top. The check covers the following. A miss whose key stands in the pending list (``signoff/pending``) still fails its item. When every miss is listed there, the check ends ``FLOORPLAN CHECK OPEN`` with status 0.

.. list-table::
   :header-rows: 1

   * - Target
     - Rule
   * - Utilization
     - reported at both levels, and held to 53 to 60% of the core for a bank
   * - Placement
     - every instance placed
   * - Routing layers
     - ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` are M2 and M7 at the top, M2 and M5 in a bank
   * - Pin sides
     - in a bank every signal pin is on the east edge on M4. At the top the host pins, ``clk`` and ``rst_n`` are north and the media pins south, on M5 or M7, and the APB and scan pins west, on M4 or M6
   * - Macro orientation
     - the pins of every bank face the top region; the pin edge of every SRAM faces the centroid of the standard cells on its signal nets (nets of up to 64 pins, so that the clock before its tree is left out), or the logic's centroid while none is placed
   * - Channels
     - every gap between two adjacent partitions with no macro in it is at most 12 um
   * - Sensor keep-out
     - no cell in the 4 um halo, and M1 to M7 blocked over the halo except the corridor to the signal pins
   * - Scan
     - once the chains are stitched, 22 chains at the top and 4 in a bank reach a scan flop or a partition's scan pin

Results
-------

These figures are from the ``top-place-2`` run (see the run record Top placement 2). The placement used views of the bank placed through global placement, with its clock ideal, and the clock tree used views of the bank after its own tree. Every timing figure rests on those views and on the typical-only SRAM models, so it is an estimate. Slack is at the slow corner from placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement, without taps
     - 66,729, of which 12,249 flip-flops and 6,613 SLVT (9.9%)
   * - Cell area after placement, without taps
     - 9,978 um2, 33.8% of the core outside the macros
   * - Utilization, cells and macros over the core
     - 87.6% with taps, from the floorplan check
   * - Worst setup slack after placement and setup repair, ideal clocks
     - -471 ps, total -1.92 ns over 22 endpoints
   * - Worst setup slack after the tree and repair
     - -501 ps, total -1.84 ns
   * - Worst hold slack after the tree and repair
     - +7 ps
   * - Mean clock arrival at the top's registers, slow and fast corner
     - 535 ps and 322 ps
   * - Bank clock pins, slow corner
     - 222 to 238 ps, against a target of 230 ps
   * - Port registers more than 30 ps off the mean
     - 31 of 2,494, worst 65 ps
   * - Floorplan check
     - passed

The bank links meet timing. The remaining misses are the staging read into the media output register (-501 ps) and, in functional mode, the top's own scan ports (-181 ps). The global placer spread about 800 of the top's flip-flops into the channels and both ends of the strip, most of them staging mask and address bits in the east end, so the staging read select crosses two banks and back. The top's scan chains end in the top region, 400 um from their ports on the west edge.

M6 over the inner banks overflows at global route. 1,963 nets cross the middle of bank 1 and 2,475 the middle of bank 2, against 2,675 M6 tracks over a bank, of which the router keeps 25% in reserve. Bank 2 carries about 500 more nets than bank 1 because of the staging flops in the east channel and the east end. After five rip-up iterations every gcell column over bank 1 still overflows by 42 nets on average and 79 at most, and over bank 2 by 70 on average. The global router does not see the via stacks onto the banks' straps, whose M6 pads are as tall as the 1.6 um M8 straps and meet about 30% of the M6 tracks over a bank every 5.4 um. The run record gives the figures and the changes that are open.

The run ``top-place-3`` (run record Top placement 3) placed the clock-gated top of commit 04de42a, with its channel stages, on views of the bank after its own tree. With the strip ends blocked, the staging read and the bank links meet timing, and the worst setup slack after placement is -65.3 ps, over 20 endpoints of the register read crossing. That placement has no tree or global route yet.
