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

In the tool's flattened copy of the synthesized netlist the bypass is ``n_so27945 = scan_mode & ~rst_n`` and ``core_reset = (~scan_mode & ~sync_n) | n_so27945``. Both ports read as stated (``rst_n`` 0, ``scan_mode`` 1), and the printed expression ``scan_mode & ~rst_n`` is 1 in the same time step, but the net ``n_so27945`` still holds 0, so ``core_reset`` reads 0 and so does the status bit. The generated C++ assigns ``n_so27945`` only in the settle function that runs at the start (``_stl_sequent``); no function that runs later assigns it, while its readers are evaluated after every clock edge. The net's only inputs are two top ports, which the bench's class drives through its virtual interface. Why the simulator's scheduler leaves the net out was not found: a small bench with the same gates and ports, driven the same way, did not repeat it. Built again with ``-fno-dfg``, the bench fails in the same way. Every other run of the bench passes on both netlists, and the equivalence check between the final and the synthesized netlist passes.

The failure is therefore the simulator's and not the netlist's, and the item stands in ``signoff/pending`` with a reason that begins with ``tool:``. The sign-off tool and its bench are left as they are.

Own check in its place
----------------------

``make check-scan-reset`` (``scripts/check_scan_reset.sh``) reads the same step on the top's final netlist with Icarus in four states and the kit's cell models, the bank's netlist included, from a plain module bench (``tb/scan_reset/scan_reset_tb.v``) that drives the ports directly. On the final database of ``top-route-8`` with the routed bank of ``bank-route-4`` it passes:

.. code-block:: text

   118.300 ns: APB_STATUS during core reset in scan mode read 0x00000001, pslverr 0, after 2 cycles
   188.300 ns: APB_STATUS with rst_n released in scan mode read 0x00000000, pslverr 0, after 2 cycles
   258.300 ns: APB_STATUS during core reset in functional mode read 0x00000001, pslverr 0, after 2 cycles
   368.300 ns: APB_STATUS after leaving scan mode read 0x00000000, pslverr 0, after 2 cycles
   SCAN RESET PASSED

In the netlist written from that database the bypass term is one NOR2 of ``~scan_mode`` and the buffered ``rst_n``, which feeds the bypasses of both ``u_core_reset`` and ``u_core_reset_apb``, and Icarus evaluates it at every change. With that term replaced by a tie-low cell, and ``~scan_mode`` by a tie-high cell, at the two gates that ``u_core_reset_apb``'s output feeds, the check fails at the second read (Own checks). The check runs on the final netlist only, not on the synthesized one.
