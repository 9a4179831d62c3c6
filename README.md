# Dabola-WCC

The four-bank wear-aware durable write-combining cache of a storage-class-memory media controller, with its power-fail sensor, in ASAP7 at 850 MHz. Host writes and 64-bit atomics merge into 1,024 power-protected 64-byte lines, and lines leave for the 16 media partitions through a 64-line staging buffer, chosen by wear, age and partition busy state. A power-fail warning halts intake and flushes every held line. The design has two levels, the bank partition `wcc_bank` (hardened once, placed four times) and the top `wcc_top`, with 30 SRAMs.

![The top strip after placement](doc/images/top_placed.png)

The picture shows the top on its 908 x 227 um outline after detailed placement in run `top-tall-9` (flow files of commit c22a515, on bank views written from the bank's global route): the four banks centered in the strip with banks 2 and 3 mirrored, bands of rows above and below them, the top region between the inner banks with its wear SRAMs at its north edge and its staging SRAMs at its south edge, the staging rows as an array above the staging SRAMs (each bit a column, centered between the inner banks), the channel stages of the outer banks in the 12 um channels, and the sensor at the east end. The bank is in `doc/images/bank_placed.png` after placement in run `bank-chain-3` (the repaired RTL, flow of commit 1855442, `make bank-picture`) and in `doc/images/bank_routed.png` as signed off on the RTL before the repair, after its fifth ECO round (run `bank-route-11`, `make bank-picture-routed`). `doc/images/top_routed.png` shows the top's signal wires after the first detailed pass of run `top-route-8`, on the retired 908 x 175 um outline. `doc/images/top_drop_grid.png`, `top_drop_grid2.png` and `top_drop_grid3.png` are the top's static drop maps before and after the grid's rework and with the row-end straps.

## Status

Neither level is signed off on the current RTL. The RTL changed after its freeze at commits d442770 and 25115ea (runs/rtl_freeze.rst): a request held in a bank queue or in the router while intake is halted is now answered `HALTED` also after the halt ends, and the APB side takes the core reset through a two flip-flop synchronizer. Commit 3e596af then shortened the bank's victim choice for timing (the busy lookup beside the score adders, the allocated way without the hit's select), proved equal to the logic before it; the rows of `bank-chain-4` to `bank-chain-7`, `top-tall-12` and `top-tall-13` are of that RTL. The bank's `SIGNOFF PASS` (run `wcc_bank_s12_eco5`, flow commit 230db83, `runs/signoff.csv`) was given to the RTL of commit 4181fa4, and so was every layout figure below unless its row names a later commit. Only `SIGNOFF PASS` from the `signoff` command counts as signed off.

| Level | Stage reached | Verdict | Run | Flow commit |
|---|---|---|---|---|
| `wcc_bank` | routed, GDS, threshold voltage ECO | OPEN: setup, hold at FF and slew | `bank-route-6`, sign-off `wcc_bank_s9r` | 03ae1f7 |
| `wcc_bank` | routed ECO stage, first incremental detailed pass | not timed, route unfinished | `bank-route-7` | 58a2f16 |
| `wcc_bank` | routed ECO round 2, final database and GDS | OPEN at sign-off: setup -6.8 ps (1 endpoint), hold -29.7 ps at FF (47), slew on 6 pins; DRC, mutants and record not read before the stop | `bank-route-8`, sign-off `wcc_bank_s11_eco2` | 264f493 |
| `wcc_bank` | routed ECO rounds 3 and 4 | OPEN at sign-off: round 3 setup -4.0 ps (1 endpoint) and 2 slew pins; round 4 setup +1.7 ps and 3 slew pins on one net | `bank-route-9`, `bank-route-10`, sign-off `wcc_bank_s12_eco3`, `wcc_bank_s12_eco4` | a5a08f8, d6114ed |
| `wcc_bank` | routed ECO round 5, final database and GDS | **SIGNOFF PASS** (28 classes passed): setup +1.6 ps, hold +4.2 ps, no slew or capacitance miss, DRC and LVS clean; recorded in `runs/signoff.csv` | `bank-route-11`, sign-off `wcc_bank_s12_eco5` | 230db83 |
| `wcc_top`, 908 x 175 um (retired) | first detailed pass, GDS | FAIL | `top-route-8`, sign-off `wcc_top_s8r1` | 4f3d76c |
| `wcc_top`, 908 x 227 um | placement, tree, global route | not signed off | `top-tall-2` | 7b78a25 |
| `wcc_top`, 908 x 227 um | first detailed pass | not signed off: the first pass's count is that of `top-tall-1` | `top-route-10` | 7b78a25 |
| `wcc_top`, 908 x 227 um | global route with 30% of M2 and 35% of M3 in reserve, first detailed pass to 30% | not signed off: 11,478 violations at 30%, 6% under `top-route-10` | `top-tall-3`, `top-route-11` | 8894ed9 |
| `wcc_top`, 908 x 227 um | staging rows as an array: placement, tree, global route and its repair | not signed off: setup -99.4 ps, hold -12.2 ps at FF on the global route's parasitics | `top-tall-7b` | 8894ed9 |
| `wcc_top`, 908 x 227 um | first detailed pass of the array, to 30% | not signed off: 9,729 violations at 30% | `top-route-12` | 8894ed9 |
| `wcc_top`, 908 x 227 um | first detailed pass of the array, to 80% (out-of-memory kill) | not signed off: 23,106 violations at 80% | `top-route-13` | 8894ed9 |
| `wcc_top`, 908 x 227 um | placement with the long links split, tree, global route and its repair | not signed off: setup 0.0 ps after placement, -206.7 ps after the repair on the global route; hold -9.9 ps at FF | `top-tall-8` | d6114ed |
| `wcc_top`, 908 x 227 um | first detailed pass to its end, database saved | not signed off: 33,479 violations, half of them in the staging array and 11% at bank 1's pin edge | `top-route-14` | d6114ed |
| `wcc_top`, 908 x 227 um | first detailed pass with the banks' M5 blockage edges moved (trial, reverted) | not signed off: 33,425 violations | `top-route-15` | 8f3b771 |
| `wcc_bank` | the bank's stages of `make signoff` under their keys from an empty build folder, to ECO round 2's repair | not signed off in this run: routed with 0 violations after 19 passes; round 2's repair reads setup +11.6 ps and hold +3.0 ps at FF on the sign-off tool's extraction; its route was stopped in its first resume | `bank-chain-1` | ac35436 |
| `wcc_top`, 908 x 227 um | staging array centered between the inner banks, row controls over four columns, two repair rounds on the global route | not signed off: setup -21.4 ps (40 endpoints) and hold +2.6 ps at FF after the second round, on the global route's parasitics and on views of the bank's global route | `top-tall-9` | c22a515 |
| `wcc_top`, 908 x 227 um | first detailed pass on the tree of `top-tall-9` routed globally without the repair | not signed off: 34,990 violations, 4,095 at bank 1's pin edge with equal lanes; neither change lowered the count | `top-route-16` | c22a515 |
| `wcc_bank`, repaired RTL | the bank's stages from synthesis: routed with 0 violations, threshold voltage ECO, ECO round 2's repair; round 2's route stopped at its time limit and its resumes failed on the supply nets | not signed off: -173.0 ps after the threshold voltage ECO, -105.8 ps on round 2's estimate; the merge logic is placed in two clusters and the array address tree detours (runs/rtl_repair_layout.rst) | `bank-chain-2` | c22a515, mended in de8e586 |
| `wcc_top`, repaired RTL | placement, tree, global route and two repair rounds, on views of `bank-chain-2`'s global route | not signed off: +0.1 ps after placement, -32.0 ps (2 endpoints) and hold -4.6 ps at FF after the second round, on the global route's parasitics | `top-tall-10` | c22a515 |
| `wcc_bank`, repaired RTL | mask SRAM flush with the tag SRAM's east edge: floorplan to ECO round 5 routed clean, views, sign-off | SIGNOFF OPEN, not signed off: 26 classes pass (DRC, LVS, IR, gate simulation, equivalence among them); open: setup -11.0 ps on 33 endpoints of the tag SRAM's read-modify-write path (hold +4.0 ps), 3 clock pins at 97.1 ps against 60 ps, and the scan_out ports without a buffer; after round 2 (`wcc_bank_c3_eco2`) setup -10.3 ps, hold -7.2 ps at FF and 6 slew pins | `bank-chain-3`, its `signoff-bank` stage, `wcc_bank_c3_eco2` | 1855442 |
| `wcc_top`, repaired RTL | placement, tree, global route and two repair rounds, on views of `bank-chain-3`'s global route | not signed off: +0.4 ps after placement, -70.4 ps (87 endpoints) and hold -3.3 ps at FF after the second round, on the global route's parasitics; the worst paths start at bank 1's `rsp_valid` | `top-tall-11` | 1855442 |
| `wcc_bank`, RTL of 3e596af | tree with a 10 ps hold margin | not signed off: 2,711 hold buffers, the global route's repair at -176.4 ps and its incremental route congested (GRT-0116) | `bank-chain-4` | 3e2e905 |
| `wcc_bank`, RTL of 3e596af | registers off the tree's branch nets: routed (2 violations left), threshold voltage ECO | not signed off: hold -104.4 ps on 5,031 endpoints at FF, since the global route took the tree's root net, whose buffer stood 2 um from the tag SRAM's pin edge, 42 um outside its pins' box | `bank-chain-5` | 3e2e905 |
| `wcc_bank`, RTL of 3e596af | tree's trunk buffers 10 um from the SRAMs: routed (1 violation left), threshold voltage ECO, ECO round 2 | SIGNOFF FAIL at the threshold voltage ECO (24 classes passed, DRC and LVS among them): routing (1 short) and record failed; open: setup -48.3 ps on 5 endpoints, hold -18.3 ps at TT, 330 slew pins, the scan_out ports without a buffer, 6 clock pins at 75.7 ps; round 2's repair reads +12.1 ps and hold +3.0 ps at FF on its estimate; its route and two resumes ended with 1 short (sram_mask[7]), so the round wrote no database | `bank-chain-6`, sign-off `wcc_bank_c6_eco0` | b4738b8; round 2 on 241ae92 |
| `wcc_top`, RTL of 3e596af | placement, tree, global route and two repair rounds, on views of `bank-chain-6`'s global route | not signed off: +0.2 ps after placement, +0.3 ps after the tree (4,781 hold buffers), -116.2 ps (151 endpoints) and hold -16.6 ps at FF after the second round, on the global route's parasitics | `top-tall-12` | b4738b8 |
| `wcc_bank`, RTL of 3e596af | each SRAM clock pin on a buffer of its own, the tag SRAM's a buffer early: routed (0 violations after 12 passes), threshold voltage ECO, ECO round 2 | not signed off: setup -8.8 ps (1 endpoint) and hold -93.2 ps at FF (4,348 endpoints, the tree's root net routed 39.3 um outside its pins' box) after the threshold voltage ECO; round 2's repair reads setup +6.8 ps and hold +3.0 ps at FF on its estimate, with the stray clock nets routed afresh; its route stopped at its 55 minute limit with 2,117 violations and, continued by hand without a rip-up, routed clean; sign-off of round 2 (`wcc_bank_c7_eco2`): no verdict: the run had not ended at this commit (drc, clocks, gate simulation, mutants and record not yet reported); of the classes reported, slack and electrical are open, routing fails only on its stale pending row, and 17 pass, LVS and equivalence among them | `bank-chain-7`, sign-off `wcc_bank_c7_eco2` | 91866f8; round 2's route continued on af9220f |
| `wcc_top`, RTL of 3e596af | placement, tree, global route and two repair rounds, on views of `bank-chain-7`'s global route | not signed off: 0.0 ps after placement, -13.8 ps after the tree, -107.3 ps (34 endpoints, worst `u_bank0/rst_n` from the core reset synchronizer) and hold -13.9 ps at FF after the second round, on the global route's parasitics | `top-tall-13` | 91866f8 |
| both | testbench, coverage, mutants, own checks | pass on the repaired RTL; benches and mutants pass on the RTL of 3e596af | CI, `cov-14`, `mut-14`, `wcc_bank_c6_eco0` | 25115ea, 3e596af |

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, bank | 1.176 ns, placed within 5% (-59 ps) | RTL before the repair: -4.5 ps after placement, +1.6 ps routed after five ECO rounds; repaired RTL: +2.8 ps after placement, -10.3 ps on 29 endpoints routed after ECO round 2; RTL of 3e596af: +0.8 ps after placement, -48.3 ps on 5 endpoints (tag SRAM to data SRAM address) routed after the threshold voltage ECO, and -8.8 ps on 1 endpoint there with the SRAMs' own clock buffers, -47.3 ps on 9 endpoints at sign-off after ECO round 2 (`wcc_bank_c7_eco2`) | `bank-route-6`, `wcc_bank_s12_eco5`; `bank-chain-3`, `wcc_bank_c3_eco2`; `bank-chain-6`, `wcc_bank_c6_eco0`; `bank-chain-7` | placement met; routed open on the repaired RTL |
| Core clock at SS, top | 1.176 ns, placed within 5% (-59 ps) | with two repair rounds on the global route: -24.8 ps after placement, -21.9 ps after the tree, -21.4 ps on 40 endpoints after the second round (`top-tall-9`, on views of the bank's global route); with one round -206.7 ps (`top-tall-8`); on the repaired RTL +0.4 ps after placement and -70.4 ps on 87 endpoints after the second round (`top-tall-11`, on views of the global route of `bank-chain-3`), and with the RTL of 3e596af +0.2 ps after placement and -116.2 ps on 151 endpoints (`top-tall-12`, on views of the global route of `bank-chain-6`), 0.0 ps after placement and -107.3 ps on 34 endpoints (`top-tall-13`, on views of the global route of `bank-chain-7`; worst the core reset into bank 0) | `top-tall-9`, `top-tall-8`, `top-tall-11`, `top-tall-12`, `top-tall-13` | placement met; routed open |
| Hold at SS and FF | met | bank +4.2 ps (worst corner) on the RTL before the repair, -7.2 ps at FF on 3 endpoints after ECO round 2 and +4.0 ps after round 5 on the repaired RTL, -4.0 ps at SS and -18.3 ps at TT after the threshold voltage ECO on the RTL of 3e596af (`bank-chain-6`), -93.2 ps at FF there in `bank-chain-7`, whose tree root net the global route took 39.3 um astray, and -41.6 ps at FF (311 endpoints) and -26.0 ps at TT at sign-off after its round 2 (`wcc_bank_c7_eco2`); top -13.9 ps at FF after the second repair round on the global route's parasitics | `wcc_bank_s12_eco5`, `wcc_bank_c3_eco2`, `wcc_bank_c6_eco0`, `wcc_bank_c7_eco2`, `top-tall-13` | open on the repaired RTL |
| Write acknowledge, idle bank | at most 12 cycles | 12 cycles for banks 0 and 3, 10 for banks 1 and 2 | bench `+test=latency` | met at RTL, at the bound |
| Sustained host accepts | at least 0.95 per cycle | 0.9597 per cycle | bench `+test=workload` | met at RTL |
| Bank cells | 39,000 planned, 78,000 allowed | 38,558 at synthesis, 51,601 routed (RTL before the repair); 38,251 at synthesis and 50,575 after ECO round 2 (repaired RTL); 38,825 at synthesis and 50,325 after the threshold voltage ECO (RTL of 3e596af), fill excluded | `bank-route-11`, `bank-chain-3`, `bank-chain-6` (the ECO's counts) | met |
| Top cells | 43,000 planned, 86,000 allowed | 42,904 at synthesis | `top-tall-2` | met at synthesis |
| Outline | bank at most 30,100 um2, top at most 207,000 um2 | bank 175.5 x 171.18 um (30,041 um2); top 908 x 227 um (206,116 um2) | `bank-route-6`, `top-tall-2` | met |
| Bank utilization | 53% at the start | 48% at floorplan with the clock gates in, 49.2% after global placement; the block keeps its 175.5 um width for routability (doc/floorplan_bank.rst) | `bank-chain-1`, `make check-floorplan-bank` | missed, open item `wcc_bank-utilization` |
| Channels | at most 12 um | 12 um | floorplan check | met |
| Bank DRC and LVS | clean | deck and LVS pass, no router violation | `wcc_bank_s12_eco5` | met |
| Top DRC and LVS | clean | retired outline: 64,652 router violations after one pass, 1,994 shorts in LVS; 4:1 outline with the staging array: 33,479 after the first pass | `wcc_top_s8r1`, `top-route-14` | open |
| Flat timing | passes at both corners | retired outline only: setup -882.0 ps, hold -161.7 ps at SS | `make flat-timing` on `top-route-8` | open |
| SLVT share | at most 25% per level | bank 7.96%; top 5.58% (retired outline) | `make checks` | met so far |
| Scan | 22 chains, none ending on a synchronizer | all 22 shift through the retired outline's final netlist (3,434 edges) | `check_scan_shift.sh` on `top-route-8` | met on that netlist |
| Static IR drop | 3% core (1% bank, 2% top), 2% sensor rail | bank 0.64% (VSS, with the mid-height landings); top 1.30% on VDD and 1.52% on VSS with the row-end straps, 2.33% and 2.28% without them; sensor rail 0.016 mV (estimate on the 4:1 outline's first detailed pass with its grid built again) | `s11_grid_bank`, `top-grid-3` | bank met; top met on the estimate, not yet on a layout routed with this grid |
| Power | not specified | bank 44.4 mW in the workload; top 234.2 mW with each bank at its own run's figure | `wcc_bank_s9r`, `top-grid-2` | estimate |
| Halt after a warning | within 5 core cycles | checked at the ports for a warning at every offset of a write burst, on both bank phases | bench `+test=warn` (`cov-14`) | met at RTL |
| Requests held across a halt | answered `HALTED` | checked with responses stalled through a `CTRL.FLUSH` and through a warning ended by `CTRL.RESUME` | bench `+test=held` (`cov-14`) | met at RTL |
| Sensor warning wire | bounded, synchronizer beside the sensor | first flop 13 um north of the sensor (placement); `check-warn-wire` fails on the retired outline (895.5 um) | `top-tall-2`, `make checks` | open until routed |
| Coverage | 90% of lines and branches | top 99.53% and 99.24%, bank 100% and 100%, on the RTL of 25115ea | `cov-14`, CI, doc/testbench.rst | met |
| Mutants | 85% of 30, 70% of 20 in control | top 29/30 and 19/20, bank 28/30 and 20/20, on the RTL of 25115ea | `mut-14`, CI | met |
| Bench time | all runs under 40 s together | 23.5 s at the top, on a machine shared with layout runs | `cov-14` | met |
| Protocol models | no violation | both models pass, 8 fault switches caught | `make model` (doc/models.rst) | met |

Open items, one line each; the figures and reasons are in `signoff/pending` and the run records:

- Both levels on the repaired RTL: neither is signed off. Run `bank-chain-3` (RTL of 25115ea) ended at ECO round 5 with SIGNOFF OPEN: setup -11.0 ps on the tag SRAM's read-modify-write path, 3 clock pins at 97.1 ps on a branch net, and the scan_out ports without a buffer. Commit 3e596af shortened the victim choice on that path (+18 ps on the synthesized netlist), the tree stage moves registers off branch nets and keeps its trunk buffers 10 um from the SRAMs, and the ECO rounds route stray clock nets afresh and buffer output ports whose driver is not a buffer. On that RTL and flow, run `bank-chain-6` routed with one short left; its threshold voltage ECO's sign-off (`wcc_bank_c6_eco0`) passes 24 classes, among them DRC, LVS, IR, gate simulation, equivalence and mutants, fails routing (the short) and record (a new layout against the recorded one), and leaves open setup -48.3 ps on 5 endpoints (tag SRAM to data SRAM address), hold -18.3 ps at TT, 330 slew pins, the scan_out ports, and 6 clock pins at 75.7 ps on one leaf net. ECO round 2 of that run stopped with one short after its route and two resumes. Run `bank-chain-7` gives each SRAM clock pin a buffer of its own (the cause of the 6 clock pins) and clocks the tag SRAM a buffer early in the tree stage: it routed with 0 violations, and after its threshold voltage ECO reads setup -8.8 ps on 1 endpoint but hold -93.2 ps at FF on 4,348 endpoints, because the global route again took the tree's root net 39.3 um outside its pins' box (its cause in the global router is not mended; the ECO rounds route such nets afresh). Its round 2 repaired to setup +6.8 ps and hold +3.0 ps at FF on its estimate; its route stopped at its time limit with 2,117 violations and, continued by hand, routed clean. The round's sign-off (`wcc_bank_c7_eco2`) reads no verdict: the run had not ended at this commit (drc, clocks, gate simulation, mutants and record not yet reported); of the classes reported, slack and electrical are open, routing fails only on its stale pending row, and 17 pass, LVS and equivalence among them; the hold misses sit behind one branch of the register tree that spans the tag SRAM (45.9 fF), which the repair's estimate did not see. The top reads -107.3 ps on its global route (`top-tall-13`), on views of the bank's global route, worst at the core reset into bank 0 (runs/rtl_repair_layout.rst).
- Bank start utilization: 48% at floorplan and 49.2% after global placement against the required 53%, kept for routability; the floorplan check fails on it and names the open item `wcc_bank-utilization`.
- Coverage: the refusal of a core-register access in state `WAIT_FREE` when the synchronized core reset rises is not simulated (doc/testbench.rst).
- Top detailed route on the 4:1 outline: every staging line's registers had spread over the whole region, and with them 128 gated clock trees and 64 read selects. The lines now stand as an array, which takes 27% of the global route's demand off M2 and 17% off M3. With larger M2 and M3 reserves, the array's first pass reads 9,729 violations at 30% of its tiles, against 12,185 before, and 33,479 at the end of the pass (`top-route-14`), still far above the few thousand at which a full route is worth starting. Half of them stand in the array, mostly M2 end-of-line and M2 and M3 pin access, 11% along bank 1's pin edge (30 along bank 2's; keeping M5 tracks clear of bank 1's blockage only moved them, `top-route-15`), and 6% in the array's middle column of clock gates and read selects (runs/top_route_7.rst). With the array centered so that both inner banks' lanes are 10.8 um wide, and its row controls over four columns, the pass reads 34,990, with 4,095 markers still at bank 1's pin edge and 77 at bank 2's (`top-route-16`, runs/top_route_8.rst): the lane's width is not the cause.
- Top timing on the global route: -21.4 ps on 40 endpoints after two repair rounds (`top-tall-9`), the worst ten of them the arbiter's response data and mask registers behind `u_arbiter.skid_valid`, then responses from bank 1 (-10.8 ps), TNS -295 ps; with one round the repair read -206.7 ps (`top-tall-8`), since the legalization and the new route after it changed the nets it had priced (runs/top_route_8.rst). These figures rest on the bank's views from its global route.
- Top hold on the global route's parasitics: +2.6 ps at FF and +2.3 ps at SS after the second round (`top-tall-9`); not yet routed.
- The bank's timing views for the top come from the signed-off round (`make bank-views`); the top's layouts so far were built on the views of an earlier bank route (`build/s9/views`), whose 1,912 pins are the same as those of the signed-off round's LEF (its obstructions start 0.066 um higher at the south edge), and `top-tall-9` on views written from the global route of `bank-chain-1`. Views from the bank's global placement (`make bank-views-placed`) do not serve for the top's timing: the bank's reset net is not buffered there, and the top's repair after placement started from -1,234.6 ps on them.
- Top static drop: met on the estimate with the row-end straps (1.30% and 1.52%); no layout has been routed with them yet (runs/top_grid.rst).
- Sign-off's RTL comparison at the top: unmatched registers (runs/rtl_compare.rst).
- Sign-off's gate simulation: every run passes on the synthesized netlist of the current RTL, the reset test in scan mode included (`gatesim_top14`); the final netlist waits for a routed top. The simulator's fault that the earlier `tool:` row named no longer reaches the reset test (runs/gatesim_scan_reset.rst), and `check-scan-reset` still reads that step on the netlists.
- Top clock pin slew and port register skew, flat timing with its partition budgets, and `make signoff` end to end: not yet run on the 4:1 outline.
- The bank's ECO rounds are now keyed on copies of the round before (`6_ecoN.*`, and `6_eco0.*` from the threshold voltage ECO), which no later round writes, and each round puts them back as `6_final.*` before its extraction; a second `make signoff` over a finished chain has not yet been run to show that it finds every round done (runs/stage_keys.rst).
- `make signoff` needs more than one session: every stage is keyed and resumes after a stop (runs/stage_keys.rst). The bank's stages ran from an empty build folder through ECO round 2's repair (`bank-chain-1`, runs/top_route_8.rst): its route differs from the signed-off run's from the first pass, round 2's route was stopped in its first resume to free memory for the top's first pass, and rounds 3 to 5, the views and the sign-off have not run on it. The bank's `SIGNOFF PASS` stands for the databases of run `wcc_bank_s12_eco5` (runs/signoff.csv), which are not on the machine of the latest runs; the chain's own result is to be signed off again.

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
| `make bank-cts`, `bank-global-route`, `bank-route`, `bank-final`, `bank-views` | Builds the bank's clock tree, global and detailed routing, GDS and routed views, each from the stage before |
| `make bank-vt-eco`, `top-vt-eco` | Swaps cell flavours on the routed level for setup and hold, which moves no wire, and writes its final database and GDS again |
| `make bank-repair` | Repairs the routed bank with sign-off's parasitics (`BANK_REPAIR_SPEF`) and routes the whole block again from its guides, ahead of `bank-final` and `bank-vt-eco` |
| `make bank-views-placed` | Writes the bank's LEF and Liberty views from its placed database into `build/views/` |
| `make bank-views-grt` | Writes the bank's views from its global route (tree and repair done) into `build/views/`, one corner a session, for a top run before the bank's detailed route has ended |
| `make top-place` | Synthesizes, floorplans and places the top into `build/wcc_top/` |
| `make top-cts`, `top-global-route`, `top-route-part1` to `top-route-part3`, `top-route`, `top-final` | Builds the top's clock trunk and tree, its global route, its detailed route in parts that each save a database (1 pass, 3 passes, then to the end), and its GDS |
| `make top-cts-resume` | Runs the clock tree stage's repair again from the balanced tree |
| `make top-picture-routed` | Draws the routed top's signal wires into `doc/images/top_routed.png` |
| `make flat-timing` | Times the routed top flat with the bank's netlist and each bank's SPEF, each corner and mode in a session of its own |
| `make checks CHECK_LEVEL=bank` | Runs the project's own checks on a level |
| `make check-floorplan-bank` | Holds the placed bank to its floorplan and scan targets |
| `make signoff` | Runs every stage of both levels in order from a clean checkout to GDS, `signoff run` on each level in both modes, the own checks and flat timing; after a stop it goes on from the first stage that is not done. It has not yet run end to end |
| `make stages` | Lists each stage of `make signoff` with its state (done, stale or missing), its key and what changed |
| `make handoff` | Writes the top's hand-off views into `build/handoff/` and checks them against the routed databases (runs/handoff.rst) |
| `make ci` | Runs what CI runs |

Every stage of `make signoff` is keyed on a checksum of what it reads: the committed files of its level, the hooks it runs and what they source, the database of the stage before, the variables given on the make command line with the stage's own thread count, the installed flow and kit, and the tool versions. A stage whose key matches the one stored in its work folder's `keys/` is skipped whatever the files' dates, and a changed input redoes its stage and every later one (runs/stage_keys.rst). `make do-top-cts` and the like run a stage without its key.

CI runs `.ci/run`: the bench and the sign-off tool's coverage check at both levels, mutants at both levels, the bank through global placement with the sign-off tool's early checks, the top's synthesis with its early checks and the APB reset check on its netlist, and the floorplan check.
