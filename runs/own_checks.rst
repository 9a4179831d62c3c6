Own checks
==========

Sign-off covers most targets. The checks below cover the rest, and each is a make rule in ``flow/checks.mk``. You run every check that applies to a level with ``make checks CHECK_LEVEL=bank`` or ``make checks CHECK_LEVEL=top``, or one of them by its rule. They read the routed databases (``6_final.odb``) unless you name another with ``BANK_CHECK_ODB`` or ``TOP_CHECK_ODB``. Each prints its progress and ends with ``CHECK PASS name`` or ``CHECK FAIL name: reason``, and fails when an input, a tool or a report is missing, when a tool stops, and when it runs out of time. Scratch files go to ``build/checks/LEVEL``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Levels
     - Target
   * - ``check-floorplan-db``
     - bank, top
     - ``scripts/check_floorplan.tcl`` on the level's database: utilization, keep-outs, pin sides, macro orientation, channels of at most 12 um, routing layers and chains
   * - ``check-slvt``
     - bank, top
     - SLVT cells at most 25% of the level's logic cells (taps, fillers, decaps and antenna diodes left out)
   * - ``check-cells``
     - bank, top
     - Logic cells at most twice the plan, the specification's ceiling (22,000 a bank, 16,000 at the top, 104,000 in all), and exactly the planned macros: 6 SRAMs a bank, 6 SRAMs, 4 banks and the sensor at the top, 30 SRAMs in all
   * - ``check-sensor``
     - top
     - Only the sensor's own signal nets are wired below M8 in its 4 um halo, and only onto their pins over the sensor. No supply shape lies below M8 in the halo. ``VDD_PFS`` connects the sensor's pin and one M9 bump, has shapes on M8 and above only, and touches no other net.
   * - ``check-warn-wire``
     - top
     - At the slow corner, on the level's extracted parasitics and the functional constraints, every path from ``u_sensor/warn`` is bounded by the constraints' ``set_max_delay`` and meets it, with the first flop's setup time. The synchronizer's first flop (``u_flush.u_warn_sync.meta``) has its ``D`` pin within 30 um (Manhattan) of the ``warn`` pin.
   * - ``check-scan-shift``
     - bank, top
     - With ``scan_mode`` and ``scan_en`` at 1 and every other input unknown, a random pattern shifts through every chain of the level's netlist, with the length and inversion traced from the netlist, and comes out unchanged at ``scan_out``. At the top the banks' netlists are included, so all 22 chains are shifted.
   * - ``check-scan-reset``
     - top
     - Icarus, four-state, with the bank's netlist and the kit's cell models, on the level's netlist written from its database and on its synthesized netlist (``1_2_yosys.v``, named with ``TOP_CHECK_SYNTH``), each from a plain module bench (``tb/scan_reset/scan_reset_tb.v``). APB_STATUS.CORE_RESET follows ``rst_n`` through a two flip-flop synchronizer on ``apb_clk`` in both modes, and a read registers it one edge later. The bench moves ``rst_n`` up and down 5 ns before an ``apb_clk`` edge, in scan mode and in functional mode, and reads APB_STATUS back to back. A read whose data is registered at the first or second edge after the change must return the old value, and one registered at the third or fourth the new value. It also reads 1 during the core reset after scan mode is entered and after it is left, with ``pslverr`` at 0 and no unknown bit at every read. It stands in for the reset test of sign-off's gate simulation (Gate simulation of the reset in scan mode).
   * - ``check-reset-x``
     - top (RTL)
     - Icarus, four-state, on the RTL of ``designs/wcc_top.json``: both resets at their minimum length from an unknown state, with every input but the clocks and resets unknown. The handshake outputs are 0 in reset, and the control outputs are never unknown in the 400 cycles after it.
   * - ``check-apb-reset``
     - top (synthesized)
     - No ``apb_clk`` flip-flop other than those of the reset synchronizers ``u_apb_reset`` and ``u_core_reset_apb`` has ``rst_n`` in the logic in front of its data pins, and no APB output (``apb_prdata``, ``apb_pslverr``, ``apb_pready``) follows ``rst_n`` without a register between. It reads the synthesized top (``1_synth.odb``, named with ``TOP_CHECK_SYNTH_ODB``), where the registers keep their RTL names.

Check details
-------------

The SLVT share and the cell counts are taken from the database, where the flow's repair has added its buffers. At the top, the cell count in all adds the bank database's cells once for each bank instance.

The scan shift check traces each chain from ``scan_in[i]`` through buffers, inverters, scan flops and, at the top, the bank instances, whose chains come from the bank database. It passes a two-input AND whose other input is ``scan_mode`` like a buffer, since the mode is held at 1 while the chains shift, which is how the top gates its scan outputs. With the other input of ``scan_out_gate_0`` moved to ``scan_en`` on a copy of the tree database of ``top-cts-5``, the trace failed as it should (chain 0 forks or breaks after 2,560 flops). A fork, a break, a loop or a chain that ends on another port fails the trace. It writes the netlist from the database and simulates it in Icarus with the kit's RVT cell models, to which the LVT and SLVT cells are renamed. Every flip-flop has 20 ps added from clock to output, because the zero-delay clock tree would otherwise let a register on a deeper branch sample its neighbour's new value. Every macro other than the bank is a stub whose outputs are unknown, so a chain that depends on an SRAM or the sensor fails. The shift clock runs at 100 MHz on every clock port that reaches a chain.

The reset bench is ``tb/reset_x/wcc_reset_x_tb.sv``, with its own models of the sensor (``tb/reset_x/power_fail_sensor.v``, warning unknown until the core reset ends) and of the integrated clock gate (``tb/reset_x/icg_model.v``). The SRAM models are those of ``macros/fakeram``. ``scan_en`` and ``scan_mode`` are held at 0, as the chip holds them in functional mode. After release the valid, ready, select and enable inputs go idle, and the payload inputs stay unknown. The watched outputs are ``host_req_ready``, ``host_rsp_valid``, ``media_wr_valid``, ``apb_pready`` and ``apb_pslverr`` at the ports, the wear table's ``init_done``, and each bank's ``req_credit``, ``rsp_valid``, ``evict_valid``, ``ctrl_ready``, ``ctrl_swept`` and ``ctrl_empty``. The bench also fails if ``host_req_ready`` has not risen 300 cycles after the core reset. It tests for unknown bits by reduction, because Icarus 13 gives ``$isunknown`` of a concatenation as 1 even when every bit is known.

The APB reset check takes every arc from the cells' Liberty views. It finds the ``apb_clk`` flip-flops by following the port through combinational arcs (buffers, inverters, clock gates) up to pins that have a clock-to-output arc, and it stops there and at macros. It then follows ``rst_n`` through combinational arcs and through the clear and preset arcs of flip-flops, because an asynchronous clear passes the reset to the register's output at once, and it stops at data pins and macros. A flip-flop fails when a pin with a setup check (``D``, and also ``SI`` and ``SE`` on a scan flop) is on a net that the reset reaches. Each failure is printed with the first cells of the shortest path, and buffers and inverters are counted there but not named. The check also fails when the database, a Liberty file, ``rst_n``, an APB output or every ``apb_clk`` flip-flop is missing, or when a synchronizer has no flop. On the synthesized top of the RTL before commit d442770, with its asynchronously asserted ``u_core_reset_apb`` and combinational ``pslverr``, it failed with 39 data pins and 33 outputs (``CHECK FAIL apb-reset: 39 data pins of apb_clk flip-flops follow rst_n without a register between; 33 APB outputs follow rst_n without a register between``). The pins are the ``D`` pins of ``u_apb_regs`` ``state[1]`` to ``state[3]``, ``cross_req``, ``pready``, ``error``, ``write_sensor`` and the 32 bits of ``read_data``, and the outputs are every ``apb_prdata`` bit and ``apb_pslverr``, each through the clear arc of ``u_core_reset_apb.sync_n``. On the tree database of that build, where the APB registers are scan flops (``SDFHx1``), it found the same 39 ``D`` pins and no ``SI`` or ``SE``. On the synthesized top of commit d4a9b6b it passed, with 75 flip-flops on ``apb_clk``, 71 of them judged, and the reset reaching only ``u_core_reset_apb.meta`` (``CHECK PASS apb-reset``). A run takes about 12 s.

Results on the placed databases
-------------------------------

The checks were run on the placed databases (``3_place.odb``) of both levels as built at commit 552e603, before clock gating, with the scan chains stitched and ideal clocks, and on the RTL. Until the levels are routed, you name these databases on the command line, for example ``make checks CHECK_LEVEL=top TOP_CHECK_ODB=.../3_place.odb BANK_CHECK_ODB=.../3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
     - Figure
   * - ``check-floorplan-db``
     - bank
     - pass
     - 4 chains stitched, every item passed
   * - ``check-floorplan-db``
     - top
     - pass
     - channels 10.000 um, 22 chains stitched, every item passed
   * - ``check-slvt``
     - bank
     - pass
     - 1,970 of 57,512 logic cells, 3.43%
   * - ``check-slvt``
     - top
     - pass
     - 8,141 of 68,610 logic cells, 11.87%
   * - ``check-cells``
     - bank
     - fail
     - 57,512 logic cells against at most 33,000; 6 SRAMs as planned
   * - ``check-cells``
     - top
     - fail
     - 68,610 logic cells against at most 24,000; 298,658 in all against at most 156,000; 30 SRAMs, 4 banks and the sensor as planned
   * - ``check-sensor``
     - top
     - fail
     - no signal net is routed yet. The items that the placed database holds passed: no supply shape below M8 in the halo, and ``VDD_PFS`` on the sensor's pin and one M9 bump only, on M8, V8 and M9, touching no other net.
   * - ``check-scan-shift``
     - bank
     - pass
     - chains of 2,560, 2,561, 2,560 and 2,561 flops, with chains 1 and 3 inverting; 257 or 258 bits compared on each, all equal (10 minutes)
   * - ``check-scan-shift``
     - top
     - pass
     - 22 chains: the banks' 16 as above, chains 16 to 20 of 2,434 or 2,435 flops on ``clk`` and chain 21 of 72 flops on ``apb_clk``; all bits equal (51 minutes, 2.3 GB)
   * - ``check-reset-x``
     - top (RTL)
     - pass at commit a9971a3
     - No control output was unknown, and ``host_req_ready`` rose in cycle 260. At commit 8ab3391 Icarus stopped on ``rtl/top/wcc_wear_table.sv`` (the pending-increment sum), because it cannot select a part of a packed element picked by a loop variable in ``always_comb``. Commit a9971a3 writes that loop as a generate loop.

``make checks CHECK_LEVEL=bank`` on the placed bank ran its checks and ended with ``CHECKS FAILED at bank: check-cells``.

On the tree database of ``top-cts-5`` the scan shift check failed on chains 8 to 15 (run record Top routing 3). The cause was the written netlist, not the check: nets that bore the scan output pins' names were joined to the pins, which then had two drivers (run record Top routing 4). On a copy of that database with the eight nets renamed, ``scripts/check_scan_shift.sh`` passed on all 22 chains over 3,434 edges (``CHECK PASS scan-shift``, about 60 minutes).

Results on the first-pass top
------------------------------

``make checks CHECK_LEVEL=top`` ran on the final database of ``top-route-8`` (``build/s8_top1``, first detailed pass only, 64,652 router violations) with the routed bank of ``bank-route-4`` (``build/s5_bank``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``check-floorplan-db``
     - pass
     - every item passed
   * - ``check-slvt``
     - pass
     - 3,420 SLVT of 61,300 logic cells, 5.58%
   * - ``check-cells``
     - fail
     - 61,300 cells at the top against its ceiling of 32,000, 243,332 in all against 208,000
   * - ``check-sensor``
     - pass, after the fix below
     - 15 signal nets reach the sensor's pins, 0 foreign nets in the halo below M8 and 0 sensor nets over the sensor beyond their pins among 67,137 routed nets; no supply shape below M8 in the halo; ``VDD_PFS`` on the sensor's pin and one M9 bump only, in 8,626 shapes on M8, V8 and M9, touching no other net
   * - ``check-warn-wire``
     - fail
     - the path from ``u_sensor/warn`` meets its 1,176 ps bound with 468.5 ps to spare (arrival 686.2 ps through three repeaters and 971 um of wire), but the first flop is 895.5 um from the pin, against 30 um. Run later than the others, on 2 threads (about 80 s)
   * - ``check-scan-shift``
     - pass, after the fix below
     - 22 chains over 3,434 edges, all bits equal (about 70 minutes)
   * - ``check-scan-reset``
     - pass
     - APB_STATUS read 1, 0, 1 and 0 in the four reads, ``pslverr`` 0 in each, on the final netlist (about 4 minutes, run after the first pass) and then on both the final and the synthesized netlist (about 6 minutes on one CPU)
   * - ``check-reset-x``
     - pass
     - on the RTL

Two checks first failed on this routed database for faults of their own. The sensor check stopped with ``Wrong number of arguments :odb::dbWireDecoder_getRect``: a routed database holds the router's patches, and the Tcl interface cannot return a patch's box, since the call takes its four results by reference. It now takes a patch as a box of 0.5 um on every side of its point, larger than any patch, which can only widen what it sees. The scan trace stopped at chain 0 (``forks or breaks after 2560 flops at net net1964 (0 scan targets)``): it passed a scan output gate only when the gate's other input was the ``scan_mode`` port's own net, and before global routing ``scan_mode`` gets a buffer tree (``flow/wcc_top/pre_grt.tcl``). It now follows the gate's other input back through buffers and pairs of inverters to the port. Both fixes were then seen to fail on a bad input, listed below.

Seen to fail
------------

Each check was run once on a bad input, made as a doctored copy of a database or of the RTL in a scratch folder under ``build/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Output
   * - ``check-floorplan-db``
     - A database path that does not exist
     - ``Error: check_floorplan.tcl, 34 ORD-0007``, then ``CHECK FAIL floorplan: see the lines above``
   * - ``make check-floorplan-bank`` (SRAM orientation, on the cells of each SRAM's nets)
     - The placed bank of run ``bank-chain-3`` with the mask SRAM turned from ``MY`` to ``R0`` at the same place, so that its pins face west
     - ``FAIL 6 SRAMs have their pin edge toward the cells on their signal nets {u_mask.u_macro (R0, pins west, its logic at 124.3 32.3 um)}``
   * - ``check-slvt``
     - Every third LVT logic cell of the placed bank moved to its SLVT twin (18,502 cells)
     - ``CHECK FAIL slvt: wcc_bank has 35.60% SLVT cells, over 25%``
   * - ``check-cells``
     - One data SRAM removed from the placed bank
     - ``CHECK FAIL cells: wcc_bank has 57512 cells, over 33000; wcc_bank has 3 fakeram_256x128, planned 4``
   * - ``check-sensor``
     - The placed top with one legal wire, on M4 from the ``en`` net onto its pin
     - ``CHECK PASS sensor``
   * - ``check-sensor``
     - As above, with an unrelated net on M5 across the sensor
     - ``CHECK FAIL sensor: 1 other nets enter the halo below M8``
   * - ``check-sensor``
     - As above, with the ``trim[0]`` net running 5 um into the sensor on M4
     - ``CHECK FAIL sensor: 1 sensor nets run over the sensor below M8``
   * - ``check-sensor``
     - As above, with a ``VDD`` strap on M7 across the halo
     - ``CHECK FAIL sensor: supply shapes below M8 in the halo: {VDD (M7)}``
   * - ``check-sensor``
     - As above, with a ``VDD`` strap on M8 across the sensor's ``VDD_PFS`` bars
     - ``CHECK FAIL sensor: VDD_PFS touches VDD (M8)``
   * - ``check-sensor``
     - As above, with a tap cell's ``VDD`` pin on ``VDD_PFS``
     - ``CHECK FAIL sensor: VDD_PFS connects 2 instance pins, not only the sensor's``
   * - ``check-scan-shift``
     - The placed bank with the scan input of one flop (``merge_line[125]``) left open
     - ``chain 1 forks or breaks after 1149 flops at net _010748_ (0 scan targets)``, then ``CHECK FAIL scan-shift: tracing failed``
   * - ``check-scan-shift``
     - The placed bank with the scan enable of the same flop on a tie-low net
     - ``chain 1: 2561 flops, 257 bits compared, 182 mismatches``, then ``CHECK FAIL scan-shift: 1 of 4 chains failed to shift``
   * - ``check-scan-shift``
     - The placed bank with one flop (``merge_line[215]``) clocked through an added ``ICGx2_ASAP7_75t_L`` whose enable is tied low and whose test enable is ``scan_mode``
     - ``CHECK PASS scan-shift``, so the trace and the kit's clock gate model pass a gate opened by ``scan_mode``
   * - ``check-scan-shift``
     - As above, with the gate's test enable tied low
     - ``chain 2: 2560 flops, 258 bits compared, 258 mismatches``, then ``CHECK FAIL scan-shift: 1 of 4 chains failed to shift``
   * - ``check-reset-x``
     - The RTL of commit 8493fef with the reset of ``host_rsp_valid`` in the response arbiter removed
     - ``after reset: host_req_ready, host_rsp_valid, media_wr_valid, init_done is ...0x00`` in every cycle, then ``CHECK FAIL reset-x: 399 errors in the bench``
   * - ``check-reset-x``
     - The same bench with a time limit of 0.5 s
     - ``CHECK FAIL reset-x: the simulation timed out``
   * - ``check-slvt``
     - ``OPENROAD_CHECK`` naming a tool that does not exist
     - ``CHECK FAIL slvt: tool not found``
   * - ``check-sensor``
     - The final database of ``top-route-8`` with a foreign net that holds only a router patch on M2, 2 um west of the sensor
     - ``CHECK FAIL sensor: 1 other nets enter the halo below M8``
   * - ``check-scan-shift``
     - The final database of ``top-route-8`` with the other input of ``scan_out_gate_0`` moved from the ``scan_mode`` buffer tree onto ``scan_en``
     - ``chain 0 forks or breaks after 2560 flops at net net1964 (0 scan targets)``, then ``CHECK FAIL scan-shift: tracing failed``
   * - ``check-scan-reset``
     - The synthesized top of the RTL before commit d442770, whose ``u_core_reset_apb`` asserted the reset at once and passed ``rst_n`` straight through in scan mode
     - ``SCAN RESET FAILED: APB_STATUS with rst_n released in scan mode, data registered at edge 2: CORE_RESET is 0, expected 1``, then ``CHECK FAIL scan-reset: synthesized netlist: ...`` with the same reason. Six of the 18 reads failed: the four at the first or second edge in scan mode and the two at the first or second edge after ``rst_n`` fell in functional mode.
   * - ``check-scan-reset``
     - ``SCAN_RESET_TIMEOUT=5``, on the final netlist and again on the synthesized one
     - ``CHECK FAIL scan-reset: the simulation timed out``, and ``CHECK FAIL scan-reset: synthesized netlist: the simulation timed out``
   * - ``check-scan-reset``
     - The synthesized netlist with an empty ``CHECK_LEFS``, so that no SRAM has a stub
     - ``CHECK FAIL scan-reset: no netlist or LEF for the macro fakeram7_256x32 (CHECK_LEFS)``
   * - ``check-apb-reset``
     - The synthesized top of the RTL before commit d442770
     - ``CHECK FAIL apb-reset: 39 data pins of apb_clk flip-flops follow rst_n without a register between; 33 APB outputs follow rst_n without a register between``
   * - ``check-apb-reset``
     - The synthesized top of commit d4a9b6b with every pin of the ``apb_clk`` net disconnected, and again with ``rst_n`` renamed
     - ``CHECK FAIL apb-reset: no flip-flop is clocked from apb_clk``, and ``CHECK FAIL apb-reset: no connected port rst_n``
   * - ``check-warn-wire``
     - The final database of ``top-route-8`` as it is, with the synchronizer in the west strip
     - ``CHECK FAIL warn-wire: the first flop u_flush.u_warn_sync.meta$_SDFF_PN0_/D is 895.5 um from the warn pin, over 30.0 um``
   * - ``check-warn-wire``
     - As above, with ``CHECK_FUNC_SDC`` naming a copy of the functional constraints whose bound on ``u_sensor/warn`` is 500 ps
     - ``CHECK FAIL warn-wire: the path to u_flush.u_warn_sync.meta$_SDFF_PN0_/D misses its bound by 207.5 ps; the first flop ... is 895.5 um from the warn pin, over 30.0 um``
   * - ``check-warn-wire``
     - As above, with a copy of the functional constraints that has no ``set_max_delay`` or ``set_false_path`` on ``u_sensor/warn``
     - ``CHECK FAIL warn-wire: the path to u_flush.u_warn_sync.meta$_SDFF_PN0_/D has no set_max_delay; the first flop ... is 895.5 um from the warn pin, over 30.0 um``
   * - ``check-warn-wire``
     - The route stage's database of ``top-route-8`` (``5_route.odb``), which has no extracted parasitics beside it
     - ``CHECK FAIL warn-wire: no extracted parasitics (''), so the routed wire cannot be timed``
   * - ``check-warn-wire``
     - A copy of the final database of ``top-route-8`` with the first flop moved to (880.524, 122.040) um, north of the sensor's halo, and its wires and parasitics left as routed
     - ``CHECK PASS warn-wire``, with the flop 18.4 um from the pin

Not checked
-----------

- Flat timing (``make flat-timing``, ``scripts/flat_timing.tcl``) failed as it should on a missing bank SPEF (``CHECK FAIL flat-timing: no bank SPEF``), on the top's SPEF read onto the banks (1,148,536 reader warnings) and without an SRAM view (the top did not link). Its first run on a routed top, the first-pass top of ``top-route-8`` with the bank of ``bank-route-4``, ended ``CHECK FAIL flat-timing: slow_func slow_shift fast_func fast_shift``, with setup -882.0 ps at SS and hold -161.7 ps at SS in functional mode (run record Top routing 5).
- The sensor's wiring and the scan shift have run on the first-pass top only, whose route still has the router's violations (results above).
- Clock arrival at the port registers is judged by the sign-off ``clocks`` check, so the project has no script of its own for it. Insertion delay and skew are read from the clock tree reports of each level's flow.
- The netlists that were shifted have no clock gates of the design yet. One added gate was shifted through, as listed above.
- The shift is simulated without delays beyond the 20 ps added to each flip-flop, so hold on the chains is left to sign-off timing.
- The cell figures in the results above were judged against 1.5 times the plan when they were run. The check now uses the specification's ceiling of twice the plan, and has not been run again.
