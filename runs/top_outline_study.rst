Top outline study
=================

The top's detailed route leaves 64,000 to 70,000 violations after its first pass, 94% of them in the top region and most in its middle band, and does not converge in a working day (run record Top routing 5). The outline is 908 x 175 um (5.2:1), the banks fill its height, and every bus between the banks and the region, the host span from the north and the media span from the south meet in a region 140 um wide. Two outlines were taken from synthesis to global route with the RTL of commit 4181fa4, the bank views of ``bank-route-4`` and the flow of commit 03ae1f7, on 4 threads, and judged against ``top-route-9``:

- ``top-wide-1`` (``build/s9_wide``): the top region 200 um wide (``TOP_REGION=200``, die 968 x 175 um, 5.5:1) at a placement density of 0.38 in place of 0.45, so that the region's cells spread over the added columns.
- ``top-tall-1`` (``build/s9_tall``): a die 227 um tall (``TOP_DIE_HEIGHT=227``, 908 x 227 um, the specification's 4:1), with the banks centered and bands of rows 26 um high above and below them. The bands are open on every layer, and the top region grows to 140 x 223 um.

``TOP_DIE_HEIGHT`` is a setting of ``flow/wcc_top/config.mk`` (default 175, today's floorplan). The hooks that assumed that the banks fill the height now find the banks' edges: the banks are centered on a multiple of 2.16 um, the M8 straps keep their offset from the banks' south edge (the bank's IR-drop sources assume it), the bumps repeat up the whole die, the M5 blockage stops at a bank's edge where a band of rows lies beyond it, the evacuation of cells over a bank checks y as well as x, and the clock zones outside the region reach to the banks' middles. With the default height the floorplan written by the new hooks is byte-identical, as DEF, to one written by the hooks before the change, and the evacuation gives the same cell places on the placed database of ``top-route-9``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-9`` (908 x 175)
     - ``top-wide-1`` (968 x 175)
     - ``top-tall-1`` (908 x 227)
   * - Region cell density, middle band (10 um bins)
     - 45 to 65%
     - 35 to 45%
     - 45 to 55% from 30 to 120 um, mostly under 40% from 130 to 180 um (density 0.45 kept)
   * - Global route congestion after 5 passes (gcells)
     - 526, 299 of them in the region's middle (x 450 to 500 um)
     - 252, none in the region
     - 2
   * - Global route passes to 0 overflow, and its time
     - 17, 43 minutes
     - about 15, 19 minutes
     - 7, 7 minutes
   * - Usage M2 / M3 / M4 / M5 / M6 / M7 (%)
     - 33.9 / 38.9 / 43.2 / 28.9 / 40.1 / 3.0
     - 31.7 / 29.9 / 43.4 / 16.6 / 40.3 / 1.7
     - 16.7 / 16.0 / 21.6 / 9.4 / 26.3 / 1.0
   * - Repair on the global route's parasitics
     - setup -121.4 to -17.2 ps, hold -60.9 to +5.0 ps, 817 to 141 slew misses
     - setup -497.3 ps unchanged on 19 endpoints, hold -47.3 to +5.0 ps, 612 to 147 slew misses
     - setup -138.7 to -35.9 ps (6 endpoints), hold -65.5 to +4.6 ps, 515 to 188 slew misses, 2,559 cells legalized
   * - First detailed pass (violations)
     - 70,341
     - not run
     - 45,683, without the repair

The taller outline relieves the global route far more than the wider region, because it adds east-west tracks everywhere, over the banks too, where M6 is otherwise the only east-west layer, and its bands take wires on M2 to M5 beside the banks. The detailed route's first pass was run on a global route without the repair (``build/s9_tall_r``, 12 threads), to compare it with ``top-route-9``'s. That global route came from the first attempt's tree database, placed with an earlier rule that moved cells over a bank into the bands north or south of it (see Failures). It left 45,683 violations, 35% fewer than the 70,341 of ``top-route-9``, in 89 minutes at 35.7 GB. Of those listed, 92% still stand in the top region, and the hot spots have not moved: the band of dense cells between the SRAMs (x 430 to 490 um, y 50 to 100 um, up to 1,015 in a 10 um bin) and the column at bank 1's pin edge (4,183). Global placement at a density of 0.45 kept the region's cells at 45 to 55% in that band and left the region's upper band less than half used, so the taller outline alone does not thin it.

Failures
--------

- Detailed placement first stopped with ``can't read "::env(MACRO_ROWS_HALO_Y)"``, because the flow passes its halo settings to the floorplan only. The evacuation now reads ``TOP_BANK_ROW_HALO_Y``.
- In the first attempt the evacuation also moved cells over a bank north or south into the bands, and the reset link to bank 0 then zigzagged between the bands and the channel. The repair on the global route looped about 360 times on ``u_bank0/rst_n`` at -208 ps and stopped in its incremental global route with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (344, 354) usage=65535 limit=3400``, an edge usage that wrapped below zero. Cells over a bank now go east or west only, and the second attempt's repair converged (table above). The tool's error can still stop a long repair.
- The sensor's ``VDD_PFS`` pad lies 34.3 um from the nearest core pad on the 175 um die, under the 35 um that ``bumps.tcl`` states; on the 227 um die it is 36.2 um. This predates the setting and is not yet fixed.
- ``top-wide-1``'s worst setup path, -785 ps after placement and -497.3 ps after the repair, is a scan hop into ``u_bank3/scan_in[3]``, which the repair did not buffer.

Next
----

The taller outline is the candidate for the top's next full pass. The band between the SRAMs still holds the densest pins, so the next steps are a lower placement density in the region, for which the taller outline has room, and one site of padding on each side of the region's cells in detailed placement, for pin access on M2. The repair after the global route must also get past GRT-0229 on this outline.
