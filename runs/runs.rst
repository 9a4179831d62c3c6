Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks before the tree, in ps. Figures that rest on the SRAM models are estimates, because the SRAMs have a typical view only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``bank-synth-slots8``
     - 2d56562 (RTL), 8 slots
     - bank
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,323
     - 16,480
   * - ``bank-synth-slots4``
     - 2d56562
     - bank
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56,739
     - 14,920
   * - ``bank-place-1``
     - 8558787
     - bank
     - detailed placement
     - -16.3
     - -206
     - not run
     - not run
     - not run
     - 56,507 at synthesis
     - 197.1 x 171.18 die
   * - ``top-synth-1``
     - 67aa21b
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,619
     - 148,172 with four bank stand-ins

Records
-------

- ``first_synthesis.rst``: first cell counts at both levels and the choice of ``EVICT_SLOTS``.
- ``bank_place_1.rst``: the bank's first placement on its floorplan.
