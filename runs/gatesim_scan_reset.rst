Gate simulation of the reset in scan mode
=========================================

Sign-off's gate simulation of the top (sign-off run ``wcc_top_s8r1``, on the netlists of ``top-route-8``) passes every run but the reset test, which fails on both the synthesized and the final netlist from all four starts at one step:

.. code-block:: text

   [18818.4 ns] reset: rst_n with scan_mode 1: APB_STATUS.CORE_RESET follows the port without the synchronizer
   ERROR cycle 16004: APB_STATUS during core reset in scan mode reads 0x00000000, expected 0x00000001 under mask 0x00000001

The RTL passes the same step. With ``scan_mode`` at 1, ``u_core_reset_apb`` passes ``rst_n`` straight to the APB side, so APB_STATUS bit 0 must read 1 while ``rst_n`` is low.

Cause
-----

The sign-off tool builds the netlist bench with Verilator 5.046. Its build command (the ``.cmd`` file beside the log) was repeated in a scratch folder with one more file, a module bound into the bench that prints, at every APB clock edge in that step, the synthesized netlist's nets of the reset bypass next to the same expressions written out from the ports:

.. code-block:: text

   psel 1 pen 0 paddr 00c rst_n 0 scan 1 core_reset 0 ... n27945 0 inline 1 n28816 1

In the tool's flattened copy of the synthesized netlist the bypass term is ``n_so27945 = scan_mode & ~rst_n``, and ``core_reset = (~scan_mode & ~sync_n) | n_so27945``. Both ports read as stated, and the printed expression ``scan_mode & ~rst_n`` is 1 in the same time step, but the net ``n_so27945`` still holds 0, so ``core_reset`` reads 0 and so does the status bit.

The net differs from the other terms of ports alone in what it feeds. Through the core reset it reaches the enables of three clock gates in the core register block (``u_core_regs.u_halted_gate``, ``u_media_gate`` and ``u_weights_gate``, which open during the core reset so that their registers take their reset values). The bench's class drives ``rst_n`` and ``scan_mode`` through its virtual interface. In the generated model, the assignment of ``n_so27945`` stands only in the settle function that runs at the start (``_stl_sequent``), while its readers are evaluated after every clock edge. The input region, which reads the interface's write flags and clears them, executes no logic at all. The like term of the APB reset, ``n_so27998 = scan_mode & ~apb_rst_n``, reaches no clock gate, and it is assigned in the NBA region on every change of an interface member, so it follows its ports.

Minimal case
------------

``tests/cases/verilator_gate_vif/run.sh`` repeats the fault outside the design. The netlist (``gate_net.sv``) holds a term of two ports that feeds the enable latch of a clock gate and the D input of a flip-flop, and the bench (``gate_bench.sv``) raises one port from a class through a virtual interface. The script builds it with the sign-off tool's Verilator options three times and reads the flip-flop five clock edges after the port rose:

.. list-table::
   :header-rows: 1

   * - Variant
     - Ports driven from
     - Clock gate on the term
     - Flip-flop output
   * - ``vif``
     - the class, through the virtual interface
     - yes
     - 0, the term keeps its settle value
   * - ``module``
     - module code
     - yes
     - 1
   * - ``ungated``
     - the class, through the virtual interface
     - no
     - 1

.. code-block:: text

   Verilator 5.046 2026-02-28 rev conda-forge build 0
   vif: a 1, b 0: y 0 five clock edges after a rose
   module: a 1, b 0: y 1 five clock edges after a rose
   ungated: a 1, b 0: y 1 five clock edges after a rose
   CASE REPEATED: a term of two interface-driven ports that feeds a clock gate keeps its settle value

The script exits 0 only on this pattern. On a copy whose gate was taken out of the ``vif`` variant it ended ``CASE NOT REPEATED`` with exit 1, and a build or run that fails ends ``CASE ERROR`` with exit 2. Built with ``-fno-dfg`` or ``-O0``, the ``vif`` variant fails in the same way.

The failure is therefore the simulator's and not the netlist's, and the item stands in ``signoff/pending`` with a reason that begins with ``tool:``. The sign-off tool and its bench are left as they are. Once the tool's Verilator no longer repeats the case, the row is to be checked again.

Checked again on 2026-12-28, with the sign-off tool at version 1.6d and the installed Verilator 5.046 (2026-02-28): ``tests/cases/verilator_gate_vif/run.sh`` again ends ``CASE REPEATED`` (``vif`` 0, ``module`` 1, ``ungated`` 1). The sign-off tool's gate simulation of the top was not run again, since it needs the top's final netlist and no routed top exists on this machine; the row stays a ``tool:`` row.

Own check in its place
----------------------

``make check-scan-reset`` (``scripts/check_scan_reset.sh``) reads the same step with Icarus in four states and the kit's cell models, from a plain module bench (``tb/scan_reset/scan_reset_tb.v``) that drives the ports directly. It runs on the final netlist, written from the top's database, and on the synthesized netlist (``1_2_yosys.v``), each with the bank's netlist. In the synthesized netlist every cell is renamed to its RVT twin, every flip-flop gets the same 20 ps wrapper as in the written one, and each SRAM and the sensor is a stub with unknown outputs, written from the flow's LEFs.

On ``top-route-8`` with the routed bank of ``bank-route-4`` both netlists pass, in about 6 minutes on one CPU:

.. code-block:: text

   118.300 ns: APB_STATUS during core reset in scan mode read 0x00000001, pslverr 0, after 2 cycles
   188.300 ns: APB_STATUS with rst_n released in scan mode read 0x00000000, pslverr 0, after 2 cycles
   258.300 ns: APB_STATUS during core reset in functional mode read 0x00000001, pslverr 0, after 2 cycles
   368.300 ns: APB_STATUS after leaving scan mode read 0x00000000, pslverr 0, after 2 cycles
   SCAN RESET PASSED
   CHECK PASS scan-reset

The synthesized netlist with every register kept (run record RTL comparison of the top) passes in the same way.

In both netlists the bypass term is one NOR2 of ``~scan_mode`` and ``rst_n``. In the synthesized netlist it feeds two gates of ``u_core_reset_apb``'s output, an AO21 for the reset and an AOI21 for its complement, which APB_STATUS reads. With the bypass input of both gates tied to 0 on a copy, that bench failed at the first read. With only the AO21's input tied, it passed, since the status bit does not read that gate.

Since commit d442770
--------------------

Commit d442770 replaced ``u_core_reset_apb`` by a two flip-flop synchronizer that samples ``rst_n`` on every ``apb_clk`` edge, is left alone by the APB reset (commit 25115ea) and has no scan bypass. CORE_RESET now changes at the second ``apb_clk`` edge after ``rst_n`` in either direction and in either mode, and a read registers it at the third. The bench was changed to match. It moves ``rst_n`` 5 ns before an ``apb_clk`` edge and reads APB_STATUS back to back, so that the data is registered at the first and third, or the second and fourth, edge after the change. The first two edges must give the old value and the later ones the new value, after each rise and fall of ``rst_n`` in scan mode and in functional mode. Scan mode is still entered and left during a core reset.

On the synthesized top of commit d4a9b6b with the routed bank, ``scripts/check_scan_reset.sh`` passed in about 3 minutes:

.. code-block:: text

   198.300 ns: APB_STATUS with rst_n released in scan mode, data registered at edge 2 read 0x00000001, pslverr 0, after 2 cycles
   218.300 ns: APB_STATUS with rst_n released in scan mode, data registered at edge 4 read 0x00000000, pslverr 0, after 2 cycles
   308.300 ns: APB_STATUS with rst_n released in scan mode, data registered at edge 1 read 0x00000001, pslverr 0, after 2 cycles
   328.300 ns: APB_STATUS with rst_n released in scan mode, data registered at edge 3 read 0x00000000, pslverr 0, after 2 cycles
   SCAN RESET PASSED
   CHECK PASS scan-reset

On the synthesized top of the RTL before commit d442770 it failed, because the old bypass passes ``rst_n`` at once in scan mode and the old synchronizer asserts the reset at once:

.. code-block:: text

   198.300 ns: APB_STATUS with rst_n released in scan mode, data registered at edge 2 read 0x00000000, pslverr 0, after 2 cycles
   error at 198.300 ns: APB_STATUS with rst_n released in scan mode, data registered at edge 2: CORE_RESET is 0, expected 1
   CHECK FAIL scan-reset: synthesized netlist: APB_STATUS with rst_n released in scan mode, data registered at edge 2: CORE_RESET is 0, expected 1

The bench also passed on the RTL in Icarus. With the synchronizer's edge count set to 1, and again to 3, on a copy of the bench, the RTL failed at the edge 2 reads and at the edge 3 reads, so each read checks the exact edge. No routed top of the new RTL exists, so the final netlist was not run.

The sign-off tool's gate simulation was run again on the synthesized netlist of the RTL of commit 25115ea (sign-off run ``gatesim_top14``, ``signoff run signoff/wcc_top.toml --only gatesim``, 171 s). Every run passes from the three random starts and from all ones, the reset test in scan mode included, because ``APB_STATUS.CORE_RESET`` now comes from the synchronizer's flip-flops and no longer reads the bypass term. The final netlist item fails only because no routed top of this RTL exists. The six-cell case (``tests/cases/verilator_gate_vif/run.sh``) still repeats the simulator's fault on 2026-12-29, so the fault stands, but it no longer reaches this design's reset test.
