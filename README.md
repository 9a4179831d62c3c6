# Dabola-WCC

The four-bank wear-aware durable write-combining cache of a storage-class-memory media controller, with its power-fail sensor, in ASAP7 at 850 MHz. Host writes and 64-bit atomics merge into 1,024 power-protected 64-byte lines, and lines leave for the 16 media partitions through a 64-line staging buffer, chosen by wear, age and partition busy state. A power-fail warning halts intake and flushes every held line. The design has two levels, the bank partition `wcc_bank` (hardened once, placed four times) and the top `wcc_top`, with 30 SRAMs.

![The top strip after placement](doc/images/top_placed.png)

The picture shows the top after detailed placement in run `top-place-15` (RTL of commit 4181fa4, flow files of commit 9741f69): the four banks in a row with banks 2 and 3 mirrored, the top region between the inner banks with its wear SRAMs on its north edge and its staging SRAMs on its south edge, each pair beside the region's east and west edges, the channel stages of the outer banks in the 12 um channels, and the sensor at the east end. The bank is in `doc/images/bank_placed.png` after placement and in `doc/images/bank_routed.png` after routing. `doc/images/top_routed.png` shows the top's signal wires after its first detailed pass (run `top-route-8`, `make top-picture-routed`): M6 across both inner banks and the top region, and M7 in the region's middle.

## Status

The design is not signed off. The RTL with its clock gates and channel stages, the testbench, the protocol models, the constraints and the project's own checks are in place. The bank is routed to GDS with no router violation, after a repair on sign-off's parasitics, a second whole detailed route and a threshold voltage ECO (run `bank-route-6`). Its whole sign-off run passes 24 checks, among them the grid, static IR drop, routing, LVS, DRC, gate simulation and the RTL comparison, and leaves setup (-32.6 ps on 28 endpoints), hold (-11.6 ps at FF on 23 scan hops) and slew on 224 pins open (run `wcc_bank_s9r`, run record Bank routing 6, figures in `runs/signoff.csv`). The clock pins' slew now meets its limit. The top's figures below still come from the bank of `bank-route-4`. The top has been taken through a first, dirty pass: its detailed route ran one pass and left 64,652 violations, and the top went on to its GDS and a whole sign-off run, which says SIGNOFF FAIL with 10 checks passed (run `top-route-8`, sign-off run `wcc_top_s8r1`, run record Top routing 5). That run's main misses are the route's violations, setup -376.1 ps and hold -135.9 ps at FF (repaired on placement estimates only), slew on 2,359 pins, clock pin slew up to 195.7 ps, a static drop of 5.8% against 2%, a reset test that fails on the netlists in scan mode, and the RTL comparison, whose register matching fails. The reset test's failure is the sign-off tool's netlist simulator's, which leaves one net of the reset bypass at its start value; it stands as a pending row marked `tool:`, and the project's own check `check-scan-reset` reads the same step on the final netlist in Icarus and passes (run record Gate simulation of the reset in scan mode). The route's violations stand in the middle of the top region, where the buses that cross the region and the gated clock trees of the 64 staging rows meet; the channels are not where it fails. The top's global route is now repaired on its own parasitics (setup -17.2 ps and hold +5.0 ps on them, run `top-route-9`), and the rowless strips beside the banks, where the router had run channel links on M2, are closed. A study of the outline took two variants to global route: a top region 200 um wide, and a die 227 um tall, the specification's 4:1, with bands of rows above and below the banks (`TOP_DIE_HEIGHT`, default 175). The taller die's global route converged after seven passes with M2 to M6 at most 26% used, against seventeen passes and 43%, and its first detailed pass left 45,683 violations against 70,341, still 92% of them in the top region's middle, where global placement kept the cells as dense as before (run record Top outline study). The RTL is frozen at commit 4181fa4: the reports of the first full pass call for no change to it, and each earlier change has its reason (runs/rtl_freeze.rst). A top route that converges and flat timing that meets its targets (the first run, on the first-pass top, gives setup -882.0 ps) are still open. The figures below come from commit 4181fa4 (RTL) and the flow files up to the commit that records them, and each names its run.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, bank | 1.176 ns, placed within 5% (-59 ps) | -4.5 ps after placement; -32.6 ps after the routed repair, the second route and the threshold voltage ECO (28 endpoints) | `bank-route-6`, sign-off run `wcc_bank_s9r` (runs/bank_route_6.rst) | placement target met; open after routing |
| Core clock at SS, top | 1.176 ns, placed within 5% (-59 ps) | -11.0 ps after placement with ideal clocks; -376.1 ps in sign-off after the first detailed pass (64,652 violations); -17.2 ps on the global route's parasitics after the repair on them | `top-place-15`, `top-route-8` (`wcc_top_s8r1`), `top-route-9` (runs/top_route_3.rst, runs/top_route_5.rst) | placement target met; open after routing |
| Hold at SS and FF | met | bank after routing: met at SS, -11.6 ps at FF (23 scan hops); top after the first detailed pass: -144.7 ps at SS, -135.9 ps at FF; +5.0 ps on the global route's parasitics after the repair on them | `wcc_bank_s9r`, `wcc_top_s8r1`, `top-route-9` | open |
| Write acknowledge, idle bank | at most 12 cycles | 12 cycles for banks 0 and 3 (channel stages), 10 for banks 1 and 2 | bench `+test=latency`, signoff bench | met at RTL, at the bound |
| Sustained host accepts | at least 0.95 per cycle | 0.9597 per cycle (0.960 to 0.975 over eight seeds) | bench `+test=workload` | met at RTL |
| Bank cells | about 22,000 planned, 66,000 allowed at synthesis | 38,558 with 289 clock gates at synthesis; 46,478 after routing, over the own check's ceiling of 44,000 | `bank-route-6`, signoff size, `make checks` | synthesis within the limit; routed count over the own ceiling |
| Top cells | about 16,000 planned, 48,000 allowed at synthesis | 42,904 with 193 clock gates at synthesis; 60,458 after the tree, with 5,429 hold buffers, and 61,300 with the scan enable tree and port buffers, over the own check's ceiling of 32,000 | `top-cts-5`, `top-route-7`, signoff size, `make checks` | synthesis within the limit; count after the tree over the own ceiling |
| Bank utilization | 53% at the start | 48% at placement, 53.0% after routing, at 175.5 x 171.18 um; a 159.3 um bank overflowed at global route | `bank-route-2`, `wcc_bank_s9r` | open |
| Channels | at most 12 um | 12 um | `top-place-5`, floorplan check | met |
| Bank DRC and LVS | clean | DRC deck and LVS trace pass, no router violation | `wcc_bank_s9r` | met |
| Top DRC and LVS | clean | 64,652 router violations after the first detailed pass; LVS traces the layout with the bank's merged and finds 1,994 shorts | `wcc_top_s8r1`, `wcc_top_s8r1_lvs` (runs/top_route_5.rst) | open |
| Flat timing | passes at both corners | first run, on the first-pass top with the routed bank: setup -882.0 ps and hold -161.7 ps at SS in functional mode, hold -71.9 ps at FF in shift mode | `make flat-timing` on `top-route-8` with `bank-route-4` (runs/top_route_5.rst) | open |
| SLVT share | at most 25% per level | bank 7.96% routed, after the threshold voltage ECO (`bank-route-6`); top 5.58% after the first detailed pass (`top-route-8`) | `make checks` (runs/bank_route_6.rst, runs/own_checks.rst) | met so far |
| Scan | 22 chains, none ending on a synchronizer | all 22 chains shift through the final netlist of the first-pass top with the routed bank's netlist (3,434 edges) | `check_scan_shift.sh` on `top-route-8` with `bank-route-4` (runs/top_route_5.rst) | met on the first-pass netlist |
| Static IR drop | 3% core (1% bank, 2% top), 2% sensor rail | bank 0.45% on VDD, 0.70% on VSS from the 512 stack points a net; top 5.84% on VDD, 5.30% on VSS | `wcc_bank_s9r`, `wcc_top_s8r1` | bank met; top open |
| Power | not specified | bank 44.4 mW in the workload, 30.2 mW of it in the SRAMs by their stated figures; top 234.9 mW with each bank at 44.3 mW, the figure of `bank-route-4` | `wcc_bank_s9r`, `wcc_top_s8r1` | estimate |
| Halt after a warning | within 5 core cycles | checked in every cycle of a write burst | bench `+test=warn` | met at RTL |
| Coverage | 90% of lines and branches | top 100% and 99.48%, bank 100% and 100% | signoff coverage (doc/testbench.rst) | met |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, bank 28/30 and 20/20 | signoff mutants in CI | met |
| Bench time | all runs under 40 s together | 12 to 18 s | signoff bench | met |
| Protocol models | no violation | message and pipeline models pass, 8 fault switches caught | `make model` (doc/models.rst) | met |

Open items, each with its figure and reason, stand in `signoff/pending`. Beyond them, the known weaknesses are these. The top's detailed route does not converge in the time of a session: its first pass takes about 110 minutes on 8 threads and leaves about 64,000 violations, against 23,265 for the bank, 94% of those listed in the top region, most in its middle band, where some 5,400 nets cross the region on M2, M4 and M6 and the 64 staging rows' gated clock trees overlap (run record Top routing 5). With the strips beside the banks closed and the repair on the global route, the first pass left 70,341 (run `top-route-9`), more on M3 to M6. The tree stage estimates clock wires as M5 while every later session uses the platform's clock figures, which is why the tree stage reported -6.8 ps of hold and a reload of its database -283.7 ps; the global route's parasitics lie between the two, and the repair now runs on them before the detailed route. The worst hold paths on placement estimates were the sensor's control inputs, whose registers stand in the west strip while the sensor is clocked at the east end; the repair on the global route's parasitics meets hold there. The top's static drop (5.8%) and its clock pin slew (up to 195.7 ps) have not been looked at yet. Sign-off's gate simulation of the reset test fails on the top's netlists in scan mode because its simulator never evaluates the net `scan_mode & ~rst_n` after the start; the own check stands in only on the final netlist, not on the synthesized one. Sign-off's RTL comparison leaves 73 RTL and 70 netlist registers without a partner, the link valid bits that the top's bus `pin_req_valid` gathers from the router and both channel stages and the staging buffer's free-row vector among them, and the registers that read them unproved; the equivalence of the final and the synthesized netlist passes, and why the matching fails is not found. The east SRAMs of the top region lie under the last 20 um of the host and media pin spans, which are centered on the die, 7 um east of the region's center; global routing clears the overflow there within fifteen passes. Global placement of the top still stops near 19% overflow (GPL-0324) with or without timing weights, routability mode or a lower density, and goes back to an earlier iteration. That iteration already meets the target density in 10 um bins, so the stop is left as it is (run record Top routing 3). The top region (140 um) holds 61,000 cells against the 16,000 planned. The group balance leaves the core register block's clock gates about 46 ps after the others. On the first-pass route, sign-off found two port registers (`u_media.release_valid[3]` the worst) up to 64.6 ps from the mean at SS, against its limit of 58.8 ps. The threshold voltage ECO (`make bank-vt-eco`) changes no wire; it must not extract in its own session, which reordered the routed wires and lost 13 segments on the way to the GDS. The routed repair stage (`make bank-repair`) repairs slew on placement estimates, setup by sizing only and hold with buffers beside their loads, and routes the whole block again (run record Bank routing 6). The second route moves the parasitics that its sizing relied on, so setup went from -46.8 ps predicted to -93.7 ps before the threshold voltage ECO, and its slew repair does not see the 224 routed nets that miss their slew limit. The sensor's `warn` output has no timing arc in its views, so its bound to the synchronizer is not timed by the flow, the sign-off tool or flat timing; the halt within 5 cycles is checked at RTL only. Flat timing (`make flat-timing`) has run once, on the first-pass top with the routed bank: setup -882.0 ps and hold -161.7 ps at SS in functional mode, the worst setup path a configuration broadcast from the west strip into bank 3 (run record Top routing 5). Both levels stay above their planned cell counts, because every storage bit is a flip-flop and the only scan flip-flop has an inverted output. Four mutants survive the bench, and none of them changes a value at the top's ports (doc/testbench.rst).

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
| `make bank-vt-eco`, `top-vt-eco` | Swaps cell flavours on the routed level for setup and hold, which moves no wire, and writes its final database and GDS again |
| `make bank-repair` | Repairs the routed bank with sign-off's parasitics (`BANK_REPAIR_SPEF`) and routes the whole block again from its guides, ahead of `bank-final` and `bank-vt-eco` |
| `make bank-views-placed` | Writes the bank's LEF and Liberty views from its placed database into `build/views/` |
| `make top-place` | Synthesizes, floorplans and places the top into `build/wcc_top/` |
| `make top-cts`, `top-global-route`, `top-route`, `top-final` | Builds the top's clock trunk and tree, its global and detailed route, and its GDS |
| `make top-cts-resume` | Runs the clock tree stage's repair again from the balanced tree |
| `make top-picture-routed` | Draws the routed top's signal wires into `doc/images/top_routed.png` |
| `make flat-timing` | Times the routed top flat with the bank's netlist and each bank's SPEF, each corner and mode in a session of its own |
| `make checks CHECK_LEVEL=bank` | Runs the project's own checks on a level |
| `make check-floorplan-bank` | Holds the placed bank to its floorplan and scan targets |
| `make signoff` | Builds both levels from a clean checkout to GDS, runs `signoff run` on each level in both modes, then the own checks; it has not yet run end to end, since the top's detailed route does not converge within a session |
| `make ci` | Runs what CI runs |

CI runs `.ci/run`: the bench at both levels, mutants at both levels, the bank through global placement with the sign-off tool's early checks, the top's synthesis with its early checks, and the floorplan check.
