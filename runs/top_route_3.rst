Top routing 3
=============

The top of commit 4181fa4's RTL was synthesized again on the bank views of ``bank-route-4`` (``build/s5/views``) and placed five times in ``build/s6_top`` to ``build/s6_top5``, each from the floorplan or the global placement of the one before. The runs look for the reason why the top's global placement stops near 19% overflow and why its global route does not converge. The flow files of the last run, ``top-place-15`` with its tree ``top-cts-5`` and global route ``top-route-5``, are those of commit 9741f69.

Global placement
----------------

Every global placement of the top since ``top-place-5`` has stopped with GPL-0324 near 19% overflow and gone back to an earlier iteration. Two causes were suspected and tried in turn.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global placement
   * - ``top-place-11``
     - channel stages laid out in their channels before global placement and held there (``flow/wcc_top/channel_place.tcl``), timing-driven repair kept as a trial only (``GPL_KEEP_OVERFLOW = 0``)
     - diverged at 16.3% overflow after the second timing-driven reweight (GPL-0324, HPWL +27.4%), stopped
   * - ``top-place-12``
     - as 11, without timing-driven placement
     - diverged the same way (HPWL +33.7%); 173 s in place of about 1,600 s
   * - ``top-place-13``
     - as 11, at a target density of 0.45 in place of 0.60
     - diverged at 19.4% (HPWL +40.5%)

Neither cause holds. The placement that the placer goes back to already meets its target density. Summed over 10 x 10 um bins, the cells of ``top-place-12`` fill 57 to 63% of the top region's middle at a target of 0.60, and those of ``top-place-13`` 38 to 49% of the whole region at 0.45, the strips beside the SRAMs included. Only 63 um2 of cells stand over a macro. The overflow that stays is local, within the placer's 0.9 x 0.7 um bins, and detailed placement removes it. The divergence is therefore left as it is.

``top-place-12`` shows what the timing weights are worth here: without them the core reset's synchronizer was placed far from the banks, and its path into bank 3's reset pin missed setup by 1,008 ps after placement. Timing-driven placement stays on, with its repair kept as a trial only, because its kept buffers stood over the banks (3,716 ``BUFx3`` in ``top-place-7``).

The held channel stages showed two faults of the flow. ``link_buffers.tcl`` named the new net of a link ``<net>_link``, which failed (ODB-0440) on a net that reaches both channels and is split twice. It now adds the buffer's number to the name in that case. In ``top-place-13`` the stage rows by the evict data's bank pins were filled to 90% with the link buffers, since the stage was shared out among the rows by count, and the clock tree's buffers could not be legalized there (DPL-0036, eight flip-flops of ``u_channel0.u_evict``). Each row now takes an equal share of the stage's area.

The scan outputs of banks 2 and 3 cross three banks to their pins on the west edge. In functional mode, where the chains still drive their outputs, that path missed setup by 107.2 ps after the tree in ``top-cts-4`` (``scan_out[8]``), and the placement repair of ``top-place-13`` ended at -556.3 ps on ``scan_out[15]`` (``u_bank3/scan_out[3]``). ``flow/wcc_top/scan_out_gates.tcl`` now gates each of the 22 scan outputs with ``scan_mode`` beside its pin, after the scan stitch, so that the outputs are 0 in functional mode. After placement with the gates (``top-place-14``, the floorplan of ``top-place-13``) the worst setup slack with ideal clocks is -96.2 ps, on one endpoint (bank 0's reset pin).

Global route
------------

About 5,400 nets cross the middle of the top region from east to west (counted from the bounding boxes of the nets on the placement of ``top-place-12``), about 3,200 at its edges. With the SRAMs at both ends of the middle columns and the stock reserves of the top (half of M2 and 30% of M4 kept back), the cut through the middle held about 6,000 horizontal tracks, most of them in the 84 um between the SRAM rows, and the overflow of ``top-route-2`` sat in that band and over the SRAMs, where only M6 runs east and west. The horizontal layers now keep the bank's reserves (15%), which route clean there, and give the cut about 7,600 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflow after five rip-up passes
   * - ``top-route-2``
     - ``top-place-7``, density 0.60, old reserves, after the tree
     - 21,931 tracks in the 10,048 worst gcells reported
   * - ``top-route-4``
     - ``top-place-12``, density 0.60, new reserves, after the tree
     - 27,708 tracks in the 10,142 worst gcells reported, stopped
   * - trial on ``top-place-14``
     - density 0.45, new reserves, before the tree
     - 1,147 in all (M6 673, M4 120, M3 114)
   * - ``top-route-5``
     - ``top-place-15``, SRAMs beside the lanes, density 0.45, new reserves, after the tree
     - 2,270 tracks in 1,970 gcells (268 after ten passes, 849 after fifteen)

``top-place-14`` moved no SRAM. Its tree stage stopped when detailed placement could not legalize 61 slew buffers at the south end of the west channel (DPL-0036). ``top-place-15`` puts the SRAMs at the north and south ends of the region, beside its east and west edges and 14 um from the inner banks, so that the middle columns from 422 to 468 um are open on every layer over the full height (Floorplan of the top, Macros). Before the tree, its trial global route left 373 tracks of overflow after five passes (M6 335), against 1,147 for ``top-place-14``. The placement meets setup with ideal clocks except on bank 0's reset pin (-11.0 ps).

Clock tree
----------

The tree of ``top-cts-5`` on ``top-place-15`` took 36 minutes. The balance brings the registers to a mean of 604.3 ps at the slow corner, with the bank clock pins at 282.6 to 290.6 ps, and 361.3 ps at the fast corner, with the bank pins at 171.7 to 196.5 ps. The scan reorder cut the hops between leaf nets from 12,921 to 2,063. Before repair 2,393 endpoints missed hold. Repair met setup (+0.4 ps) and inserted 5,429 hold buffers, and -6.8 ps of hold remains. The stage ends with 60,458 cells.

On this database the own checks give: floorplan and SLVT (5.66%) pass; the cell count fails (60,458 at the top, 242,490 for the design, against 32,000 and 208,000); the sensor check fails because no signal net is routed yet; the reset check passes. The scan shift check traces all 22 chains, through the new scan output gates, but fails in simulation: the chains of banks 2 and 3 (8 to 15) shift out unknown values from the first compared bit (``chain 8: after edge 2560 scan_out is x, expected 0``). The other 14 chains, those of banks 0 and 1 and the top's own six, shift with every compared bit equal over 3,434 edges (``SCAN SHIFT FAILED: 8 of 22 chains``). On ``top-cts-4`` all 22 passed. The chains that fail are the only ones whose scan input and output pass through the ``BUFx16f`` repair buffers that now drive the long scan nets, and their clock and mode pins come straight from the same trunk and ports as bank 1's. The kit's model of ``BUFx16f`` is a plain buffer, and no net of the database has two drivers, so the cause is still open and is the first item for the next run.

Global route
------------

After five rip-up passes, ``top-route-5`` kept 2,270 tracks of overflow in 1,970 gcells, against 21,931 in over 10,000 gcells for ``top-route-2``. About 1,100 of it lies on M6 over the inner banks, spread evenly at about 3.5 tracks a micron of bank width, where the outer banks' links run, and about 960 in the top region between x = 460 and 500 um, mostly between y = 20 and 60 um and around y = 100 um. The overflow stood at 268 tracks in 236 gcells after ten passes and at 849 in 838 gcells after fifteen, so it does not fall steadily. The route was still in its rip-up passes (30 at most) when this record was written, so whether it converges is open, and the top has no detailed route yet.
