First synthesis and EVICT_SLOTS
===============================

The first synthesis of each level, with the flow's own statistics (``synth_stat.txt``), decided the eviction slot count and showed that both levels are far above the planned cell counts.

.. list-table::
   :header-rows: 1

   * - Level
     - ``EVICT_SLOTS``
     - Cells
     - Flip-flops
     - Planned cells
   * - bank
     - 8
     - 70,323
     - 12,764
     - 22,000
   * - bank
     - 4
     - 56,739
     - 10,250
     - 22,000
   * - top (banks as black boxes)
     - n/a
     - 66,619
     - 12,073
     - 16,000 (22,000 corrected)

The cause is storage. The bank's request queue, slots, response queue, eviction register and staged list hold about 10,200 bits at four slots, and the top's staging buffer, landing buffers and link registers about 12,000. ASAP7 has no enable flip-flop, so every held bit costs a flip-flop and a hold multiplexer of two or three cells (``NAND2``, ``OA21``, ``AO21`` lead the cell list).

``EVICT_SLOTS`` is set to 4, its floor, since every setting in the accepted range lies above 22,000 cells. Nothing was padded or cut.

The bank at four slots is within the sign-off size limit (1.5 times the locked 44,000). The top is not: 66,619 cells against 48,000 allowed, and the ``size`` check is listed as open. Clock gating in synthesis (Yosys ``clockgate`` with ``ICGx1``) removes the hold multiplexers, and an estimate from the generic netlist puts the bank at about 27,000 cells with it. It is the next step for both levels.
