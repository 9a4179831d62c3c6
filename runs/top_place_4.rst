Top placement 4
===============

The top of commit 4181fa4 was synthesized and placed on the strip with both strip ends kept free of its logic during global placement. The read data register of the register crossing (``u_core_regs.cross_rdata``) has no reset in this RTL. The bank views are those of ``top-place-3``, written one corner a session from the bank of run ``bank-route-1`` after its own clock tree, with ``scan_en`` and ``scan_mode`` held at 0. The run is called ``top-place-4`` below. Clocks are ideal, and the SRAMs have a typical view only, so every figure is an estimate.

Cause and fix
-------------

In ``top-place-3`` every failing endpoint was a bit of ``cross_rdata``, and the worst path ran from the core reset synchronizer through the register's synchronous reset and the read multiplexer (-65.3 ps). The register is loaded by every request and the APB side reads it only after the acknowledge of that request, so its value after reset is never used. Its reset was removed, and its clock gate is now enabled by the request alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-place-3`` (RTL of 04de42a)
     - ``top-place-4`` (RTL of 4181fa4)
   * - Synthesized cells
     - 42,370 (``signoff --only size``)
     - 42,904 (``signoff --only size``: passed)
   * - Utilization with the macros
     - 87.0%, standard cells 32.0% of the area outside the macros
     - 87.0%, standard cells 31.9% of the area outside the macros
   * - Worst setup slack after placement and repair
     - -65.3 ps
     - -10.3 ps
   * - Total negative slack
     - -1.05 ns over 20 endpoints
     - -21.4 ps over 3 endpoints
   * - Floorplan check
     - passed
     - passed (channels 10 um, sensor halo and blockages, 22 chains)

The worst setup slack is within the placement target of -59 ps (5% of the period). The register crossing now has at least 77 ps of slack. The three failing endpoints are the top bits of the two event counters in the core-side registers:

::

    Startpoint: u_core_regs.media_writes[0]$_SDFF_PN0_ (core_clk)
    Endpoint: u_core_regs.media_writes[31]$_SDFF_PN0_ (core_clk)
      v rebuffer35860/Y (BUFx6f_ASAP7_75t_L)    38.7  182.7
      v _52158_/Y (OR5x1_ASAP7_75t_SL)         181.1  363.9
      v rebuffer35862/Y (BUFx6f_ASAP7_75t_L)    38.9  644.2
      v _52164_/Y (OR3x1_ASAP7_75t_SL)         145.6  789.8
      v _61301_/Y (OR3x1_ASAP7_75t_SL)         164.8 1107.6
                            -10.3   slack (VIOLATED)

Each counter's carry takes five levels of logic, and half of the path is wire between them, because the counter bits lie spread between the top region and the read multiplexer.

Placement of the APB slave
--------------------------

With only the east end blocked (commit 5e01ea2), global placement stopped near 20% overflow with 19 flip-flops of bank 0's channel stage over the bank, and detailed placement failed (DPL-0036). With both ends blocked, as here, detailed placement finished. Of the APB slave's 73 cells, 43 lie in the west strip and 30 in the west channel once legalized, since the blockage steers only global placement. Global placement again stopped at 19.4% overflow, after reverting to its best iteration (GPL-0999).

Not run
-------

The clock tree, global routing and hold were not run on this placement. The early sign-off run on this database (``s3_top_early_place4``) and the M6 overflow over the inner banks are recorded in the next runs.
