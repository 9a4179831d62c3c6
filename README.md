# Dabola-WCC

The four-bank wear-aware durable write-combining cache of a storage-class-memory media controller, with its power-fail sensor, in ASAP7 at 850 MHz. Host writes and 64-bit atomics merge into 1,024 power-protected 64-byte lines, and lines leave for the 16 media partitions through a 64-line staging buffer, chosen by wear, age and partition busy state. A power-fail warning halts intake and flushes every held line. The design has two levels, the bank partition `wcc_bank` (hardened once, placed four times) and the top `wcc_top`, with 30 SRAMs.

![The top strip after placement](doc/images/top_placed.png)

The picture shows the top after detailed placement in run `top-place-5` (RTL of commit 4181fa4): the four banks in a row with banks 2 and 3 mirrored, the top region between the inner banks with its wear and staging SRAMs, the channel stages of the outer banks in the 12 um channels, and the sensor at the east end. The bank is in `doc/images/bank_placed.png` after placement and in `doc/images/bank_routed.png` after routing.

## Status

The design is not signed off. The RTL with its clock gates and channel stages, the testbench, the protocol models, the constraints and the project's own checks are in place. The bank is routed to GDS with no router violation (run `bank-route-3`), and its whole sign-off run says SIGNOFF OPEN: 24 checks pass, among them the grid, static IR drop, routing, LVS and DRC, and setup, hold, slew and five clock pins' slew stay open (run `wcc_bank_s4r2`, figures in `runs/signoff.csv`). The top is placed within 5% of the period and its clock tree is built and balanced (runs `top-place-6`, `top-cts-2`), but hold repair stops at the repair's buffer limit with -129.6 ps left, and its global route does not converge: about 31,000 tracks of overflow stay in the top region's central gap between its SRAM columns (run `top-route-1`, runs/top_route_1.rst). The top has no GDS yet. The figures below come from commits 6ef7354 to aafdd42 and the flow files committed with them, and each names its run.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, bank | 1.176 ns, placed within 5% (-59 ps) | -4.5 ps after placement; -77.2 ps after routing (1,528 endpoints) | `bank-route-3`, sign-off run `wcc_bank_s4r` (runs/bank_route_3.rst) | placement target met; open after routing |
| Core clock at SS, top | 1.176 ns, placed within 5% (-59 ps) | -49.4 ps after placement with ideal clocks; 0.0 ps after the tree and repair, placement parasitics | `top-place-6`, `top-cts-2` (runs/top_route_1.rst) | placement target met; global route does not converge |
| Hold at SS and FF | met | bank after routing: -24.3 ps at SS, -46.4 ps at FF (1,131 endpoints); top after the tree: -129.6 ps left when hold repair reached its buffer limit | `wcc_bank_s4r`, `top-cts-2` | open |
| Write acknowledge, idle bank | at most 12 cycles | 12 cycles for banks 0 and 3 (channel stages), 10 for banks 1 and 2 | bench `+test=latency`, signoff bench | met at RTL, at the bound |
| Sustained host accepts | at least 0.95 per cycle | 0.9597 per cycle (0.960 to 0.975 over eight seeds) | bench `+test=workload` | met at RTL |
| Bank cells | about 22,000 planned, 66,000 allowed at synthesis | 38,558 with 289 clock gates at synthesis; 48,780 after routing, over the own check's ceiling of 44,000 | `bank-route-3`, signoff size, `make checks` | synthesis within the limit; routed count over the own ceiling |
| Top cells | about 16,000 planned, 48,000 allowed at synthesis | 42,904 with 193 clock gates at synthesis; 65,526 after the tree, with 12,588 hold buffers, over the own check's ceiling of 32,000 | `top-place-6`, `top-cts-2`, signoff size, `make checks` | synthesis within the limit; count after the tree over the own ceiling |
| Bank utilization | 53% at the start | 48% at placement, 53.8% after routing, at 175.5 x 171.18 um; a 159.3 um bank overflowed at global route | `bank-route-2`, `wcc_bank_s3r` | open |
| Channels | at most 12 um | 12 um | `top-place-5`, floorplan check | met |
| Bank DRC and LVS | clean | DRC deck and LVS trace pass, no router violation | `wcc_bank_s4r` | met |
| SLVT share | at most 25% per level | bank 5.59% routed; top 5.09% after the tree | `make checks` (runs/bank_route_3.rst, runs/top_route_1.rst) | met so far |
| Scan | 22 chains, none ending on a synchronizer | all 22 chains shift through the top's netlist after the tree with the routed bank's | `make checks` (runs/top_route_1.rst) | met so far |
| Static IR drop | 3% core (1% bank, 2% top), 2% sensor rail | bank 0.53% on VDD, 0.75% on VSS from the 512 stack points a net; top not computed | `wcc_bank_s4r` | bank met; top open |
| Power | not specified | bank 44.4 mW in the workload, 30.2 mW of it in the SRAMs by their stated figures | `wcc_bank_s4r` | estimate |
| Halt after a warning | within 5 core cycles | checked in every cycle of a write burst | bench `+test=warn` | met at RTL |
| Coverage | 90% of lines and branches | top 100% and 99.48%, bank 100% and 100% | signoff coverage (doc/testbench.rst) | met |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, bank 28/30 and 20/20 | signoff mutants in CI | met |
| Bench time | all runs under 40 s together | 12 to 18 s | signoff bench | met |
| Protocol models | no violation | message and pipeline models pass, 8 fault switches caught | `make model` (doc/models.rst) | met |

Open items, each with its figure and reason, stand in `signoff/pending`. Beyond them, the known weaknesses are these. The top region's SRAM columns stand in the path of the east-west traffic between the inner banks' pin edges and the router, and the top's global route leaves about 31,000 tracks of overflow in the gap between them; moving them to the north and south ends of the top region is the next floorplan change. Global placement of the top stops near 18% overflow and reverts to its best iteration, and the channel stages are laid out in their channels by script afterwards, since a fence diverged (runs/top_route_1.rst). The top's ungated registers arrive about 79 ps before its gated ones, which the balance cannot move apart, and most of the top's 8,627 hold misses after the tree are scan inputs; hold repair reaches its buffer limit. The global router takes a hard macro's M5 obstruction as a loss of M6 tracks above it, so the top reads a copy of the bank's LEF without it and blocks M5 by routing blockages instead (runs/top_bank_blockage_trial.rst). The routed repair stage (`make bank-repair`) now routes only the changed nets in its global route, but its detailed route still reported 1.2 million violations in its first pass on `bank-route-3` and was stopped. The sensor's `warn` output has no timing arc in its views, so its bound to the synchronizer is not timed by the flow, the sign-off tool or flat timing; the halt within 5 cycles is checked at RTL only. Flat timing (`make flat-timing`) is written but has not run on a routed top. Both levels stay well above their planned cell counts, because every storage bit is a flip-flop and the only scan flip-flop has an inverted output. Four mutants survive the bench, and none of them changes a value at the top's ports (doc/testbench.rst).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `wcc_pkg.sv`, `bank/` (the partition), `top/`, `lib/` (SRAM, clock gate and synchronizer wrappers) |
| `tb/`, `model/wcc_ref_pkg.sv` | Self-checking testbench and its reference model |
| `model/murphi/` | Murphi models of the bank's ordering rules |
| `macros/` | SRAM behavioral models and the power-fail sensor's LEF, Liberty and Verilog views |
| `designs/` | Design descriptions for the sign-off tool |
| `sdc/` | Constraints by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks for each level |
| `scripts/` | The project's own checks (`make checks CHECK_LEVEL=bank` or `top`) |
| `signoff/` | Sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, bank partition, floorplans, protocol models, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the `signoff` command, Rumur (Debian package `rumur`) for the protocol models, and ImageMagick's `convert` for the layout pictures. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building

| Command | What it does |
|---|---|
| `make bench` | Runs the testbench at the top through the sign-off tool |
| `make mutants` | Runs the mutant check at both levels |
| `make model` | Runs both protocol models (about 3 minutes) |
| `make bank-place` | Synthesizes, floorplans and places the bank into `build/wcc_bank/` |
| `make bank-cts`, `bank-route`, `bank-final`, `bank-views` | Builds the bank's clock tree, routing, GDS and routed views, each from the stage before |
| `make bank-repair` | Repairs the routed bank with extracted parasitics and routes the changed nets again; its detailed route does not converge yet (runs/bank_route_3.rst) |
| `make bank-views-placed` | Writes the bank's LEF and Liberty views from its placed database into `build/views/` |
| `make top-place` | Synthesizes, floorplans and places the top into `build/wcc_top/` |
| `make top-cts`, `top-global-route`, `top-route`, `top-final` | Builds the top's clock trunk and tree, its global and detailed route, and its GDS |
| `make top-cts-resume` | Runs the clock tree stage's repair again from the balanced tree |
| `make flat-timing` | Times the routed top flat with the bank's netlist and each bank's SPEF, each corner and mode in a session of its own |
| `make checks CHECK_LEVEL=bank` | Runs the project's own checks on a level |
| `make check-floorplan-bank` | Holds the placed bank to its floorplan and scan targets |
| `make signoff` | Builds both levels from a clean checkout to GDS, runs `signoff run` on each level in both modes, then the own checks; it has not yet run end to end, since the top has no route yet |
| `make ci` | Runs what CI runs |

CI runs `.ci/run`: the bench at both levels, mutants at both levels, the bank through global placement with the sign-off tool's early checks, the top's synthesis with its early checks, and the floorplan check.
