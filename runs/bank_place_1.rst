Bank placement 1
================

The bank (commit 8558787, ``EVICT_SLOTS`` 4) was synthesized, floorplanned and placed with ``make bank-place`` at 1.176 ns, with scan flops swapped in, 5% OCV, 10% on the SRAMs and 35 ps of setup uncertainty.

The die is 197.1 x 171.18 um in place of the plan's 133 x 171 um, because the synthesized cells need it at the 53% utilization that the requirements set. Global placement reported 45% utilization of the free area.

Global placement's timing-driven pass reported a worst slack of -400 ps before repair. The repair in detailed placement (``repair_timing -repair_tns 100``, 553 s) brought it to:

::

    wns max -16.28
    tns max -206.04

That is within the 59 ps (5% of the period) allowed at this stage. An earlier trial placement with the stock macro placer showed the worst path from the tag SRAM's read data through the victim score and the way multiplexer to the data and mask SRAM addresses. This run's path report was not read in detail. Hold, routing and DRC were not run at this stage.
