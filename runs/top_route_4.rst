Top routing 4
=============

These runs start from the tree database of ``top-cts-5`` (``4_cts.odb`` in ``build/s6_top5``: RTL of commit 4181fa4, bank views of ``bank-route-4``, flow files of commit 9741f69), copied into ``build/s7_top1`` and ``build/s7_top2``. They find why the scan shift check failed on chains 8 to 15, why the global route after the tree did not converge, and why its antenna check did not end.

Scan shift on chains 8 to 15
----------------------------

The scan output gates of ``flow/wcc_top/scan_out_gates.tcl`` moved each scan output pin onto a new net, driven by the gate, and left the chain's last net under the pin's name, ``scan_out[8]`` for example. In the database those are two nets. In the netlist that the check writes they are one, because a Verilog netlist names a port's bit and a net of the same name alike:

.. code-block:: verilog

   BUFx4_ASAP7_75t_R output1979 (.A(net1978), .Y(scan_out[8]));
   BUFx16f_ASAP7_75t_R wire52963 (.A(scan_out[8]), .Y(net52962));
   assign scan_out[8] = scan_out_gated_8;

So each failing pin had two drivers, the chain's port buffer and, through the wire buffers that cross three banks and the gate, the same value later. At the first edge at which they differed the pin went unknown, and the unknown ran round the loop through the wire buffers and the gate and held. Eight such nets were left, those of chains 8 to 15. On the other chains the flow's repair had already renamed the net. With the eight nets renamed (``flow/scripts/port_net_names.tcl``) on a copy of the same database, the check passed on all 22 chains over 3,434 edges (``SCAN SHIFT PASSED``, about 60 minutes). ``scan_out_gates.tcl`` now renames the chain's net itself, and the check stays as it was, since it caught a netlist that a chip team would also have received.

Global route after the tree
---------------------------

Run ``top-route-5`` ran 27 of its 30 rip-up passes before its session ended. Its overflow, summed from the congestion reports, went 2,270, 268, 849, 1,088 and 533 tracks after 5, 10, 15, 20 and 25 passes, so it did not converge. Every overflowing gcell edge of the later reports was east-west, and every one was in a gcell where M6 is the only east-west layer: over the inner banks (capacity 7, or 4 beside the via stacks onto the banks' straps) and over the SRAMs of the top region (capacity 7 to 9). On the tree database 1,970 nets cross the middle of bank 1 and 1,942 that of bank 2, against about 2,100 M6 tracks that the router kept over a bank with 10% in reserve.

Over the banks and the SRAMs M6 carries straight wires only, with no pin access, so the reserve has no purpose there. Run ``top-route-6`` (``build/s7_top1``) kept no M6 reserve and nothing else changed:

.. list-table::
   :header-rows: 1

   * - Run
     - After 5 passes
     - After 10
     - After 15
     - End
   * - ``top-route-5``, M6 reserve 10%
     - 2,270
     - 268
     - 849
     - not converged (1,088 after 20, 533 after 25)
   * - ``top-route-6``, no M6 reserve
     - 386 (over the top region 329, over the banks 55)
     - 20
     - 1
     - 0 overflow, 47 minutes
   * - ``top-route-7``, as 6, scan enable tree and port buffers
     - 376
     - 23
     - n/a
     - 0 overflow, 30 minutes of routing after 11 minutes of pin access on 8 threads

After five passes of ``top-route-6`` most of the overflow stood at the west edges of the east SRAMs (x = 467.4 to 470 um at the south, 470 to 480 um at the north). The host and media pins span 417 to 487 um, centered on the die at 452 um, while the top region's center is at 445 um, so the east SRAMs lie under the last 20 um of the pin spans and the west ones under none. That spot cleared within fifteen passes.

Scan enable
-----------

After its global route converged, ``top-route-6`` ran the flow's antenna check for over 50 minutes on one thread without ending, and was stopped. A stack sample showed the checker building the layer maps of a net. On the tree database ``scan_en`` drove 15,965 pins from its input buffer, because the flow's constraints hold ``scan_en`` and ``scan_mode`` by case analysis and no repair ever saw them. No other signal net had more than 221 pins (``scan_mode``).

``flow/wcc_top/pre_grt.tcl`` now runs before global routing. It lifts the case analysis for one slew and capacitance repair, sets it again and legalizes only the new and resized cells. On the same database the repair found 136 slew and 2 capacitance misses, inserted 820 buffers in 117 nets and resized 43 cells, and the largest signal net fanout fell to 60. Slew misses at the slow corner, counted on placement estimates, fell from 16,419 pins to 74. The 885 new or resized cells were legalized with a largest move of 15.4 um. The same hook renamed the eight nets above and put a ``BUFx4_ASAP7_75t_R`` at each of the 22 scan output pins, which were driven by their ``scan_mode`` gates (sign-off's electrical check wants a buffer at every port that switches). In ``top-route-7`` the antenna check then found no violation in seconds.

Detailed route
--------------

``top-route-7``'s detailed route ran on 8 threads. Its first pass took 109 minutes and 30.2 GB at peak, and left 64,652 violations: 27,331 on M2 (13,146 end-of-line keep-outs, 5,613 shorts, 4,147 to check again), 12,811 on M3, 12,246 on M4, 4,023 on M6, and the rest on M5, M7 and the vias. The bank's first pass had left 23,265 (Bank routing 5). The second pass had done 10% of its work after 25 minutes, so the route would not have ended before this session did, and it was stopped. The router writes no violation report before its fifth pass, so where the violations stand is not known yet. The rows in the channels are filled to 74 to 77% (cell area over row area on the global route database), those of the top region to 54%, and most of the router's first 10% of work is the west end of the die, the west strip, bank 0 and the west channel. A run meant to do the first pass alone and write its violations with their places (``build/s7_top3``, ``DETAILED_ROUTE_END_ITERATION=1``) went on into the second pass, since the router counts its last pass inclusively, and was stopped there without a report. The places of the violations are therefore still unknown.

Timing on placement estimates
-----------------------------

A session that loads the written ``4_cts.odb`` and ``4_cts.sdc`` and estimates wires from placement reads setup -58.2 ps at the slow corner over 73 endpoints (``host_req_be[9]`` into ``u_router.intake_legal``, and the response links of ``u_channel0`` into ``u_arbiter.host_rsp_data``), and hold -283.7 ps at the fast corner over 1,055 endpoints, the worst from ``u_apb_regs.sensor_en`` into the sensor's ``en`` pin. The tree stage itself reported -6.8 ps of hold after its repair in its own session. The same figures come from ``5_1_grt.odb``, so the hook above did not cause them. Why the tree stage's session saw so much less is not found yet.

The hold path is real in the database. The sensor's control registers (``u_apb_regs.sensor_en``, ``sensor_trim[*]``) stand in the west strip beside the APB pins and are clocked 91 ps after the ``apb_clk`` pin at the fast corner. The sensor's ``clk`` pin, at the east end, is clocked through six trunk repeaters across the die, 697.3 ps after the pin, and the sensor wants 80 ps of hold. The data crosses the die through six ``BUFx16f`` wire buffers and arrives at 501.8 ps, so each of these inputs misses hold by about 283 ps at FF (169 ps at SS). Registers that drive the sensor from beside it, on the east end's ``apb_clk`` tap, would see about the same clock as the sensor and a short wire; that is the fix to try next, ahead of some 300 ps of delay cells on each input.
