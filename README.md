# Dabola-WCC

The four-bank wear-aware durable write-combining cache of a storage-class-memory media controller, with its power-fail sensor, in ASAP7 at 850 MHz. Host writes and 64-bit atomics merge into 1,024 power-protected 64-byte lines, and lines leave for the 16 media partitions through a 64-line staging buffer, chosen by wear, age and partition busy state. A power-fail warning halts intake and flushes every held line. The design has two levels, the bank partition `wcc_bank` (hardened once, placed four times) and the top `wcc_top`, with 30 SRAMs.

![The bank partition after placement](doc/images/bank_placed.png)

The picture shows the bank after global placement, from the CI run on commit cf14dbf: six SRAMs at the west and south-west with their pins facing east, and the logic between them and the port edge at the east. That run took 30 minutes and passed all 10 of its steps.

## Status

The design is not signed off. The RTL, testbench, protocol models and constraints are in place, the bank is placed on its floorplan at 1.176 ns, and the top is being placed. Clock trees, routing, GDS and the whole sign-off run at either level are the next pass. Figures below come from commit 1082ef7 and later commits up to the one that adds this README, and each names its run.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns | bank: -16.3 ps worst setup slack after detailed placement, ideal clocks | `bank-place-1` (runs/bank_place_1.rst) | open, placement only |
| Hold at SS and FF | met | not measured | | open |
| Write acknowledge, idle bank | at most 12 cycles | 10 cycles | bench `+test=latency`, signoff bench | met at RTL |
| Sustained host accepts | at least 0.95 per cycle | 0.969 per cycle | bench `+test=workload`, signoff bench | met at RTL |
| Bank cells | about 22,000 planned, 66,000 allowed at synthesis | 56,507 at `EVICT_SLOTS` = 4 | `bank-synth-slots4` (runs/first_synthesis.rst) | within the limit, 2.6 times the plan |
| Top cells | about 16,000 planned, 48,000 allowed at synthesis | 66,619 | `top-synth-1` | over the limit, listed in signoff/pending |
| Bank utilization at start | 53% | 54% at 197.1 x 171.18 um | `bank-place-1` | met, with a wider bank than planned |
| SLVT share | at most 25% per level | not measured | | open |
| Static IR drop | 3% core (1% bank, 2% top), 2% sensor rail | not measured | | open |
| Halt after a warning | within 5 core cycles | checked in every cycle of a write burst | bench `+test=warn` | met at RTL |
| Mutants | 85% of 30, 70% of 20 in control | top 26/30 and 18/20, bank 27/30 and 19/20 | signoff mutants in CI | met |
| Protocol models | no violation | message and pipeline models pass, 8 fault switches caught | `make model` (doc/models.rst) | met |

Open items, each with its figure and reason, stand in `signoff/pending`. The largest is size. Every storage bit costs a flip-flop and a hold multiplexer in ASAP7, which puts both levels well above their planned cell counts, and the bank at 197 um in place of 133 um, so the strip is wider than 4:1. Clock gating in synthesis is the next step for both.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `wcc_pkg.sv`, `bank/` (the partition), `top/`, `lib/` (SRAM and synchronizer wrappers) |
| `tb/`, `model/wcc_ref_pkg.sv` | Self-checking testbench and its reference model |
| `model/murphi/` | Murphi models of the bank's ordering rules |
| `macros/` | SRAM behavioral models and the power-fail sensor's LEF, Liberty and Verilog views |
| `designs/` | Design descriptions for the sign-off tool |
| `sdc/` | Constraints by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks for each level |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | Specification, interface, bank partition, floorplans, protocol models, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, the `signoff` command, and Rumur (Debian package `rumur`) for the protocol models. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building

| Command | What it does |
|---|---|
| `make bench` | Runs the testbench at the top through the sign-off tool |
| `make mutants` | Runs the mutant check at both levels |
| `make model` | Runs both protocol models (about 3 minutes) |
| `make bank-place` | Synthesizes, floorplans and places the bank into `build/wcc_bank/` |
| `make bank-views-placed` | Writes the bank's LEF and Liberty views from its placed database into `build/views/` |
| `make top-place` | Synthesizes, floorplans and places the top into `build/wcc_top/` |
| `make check-floorplan-bank` | Holds the placed bank to its floorplan and scan targets |
| `make ci` | Runs what CI runs |

CI runs `.ci/run`: the bench at both levels, mutants at both levels, the bank through global placement with the sign-off tool's early checks, the top's synthesis with its early checks, and the floorplan check.
