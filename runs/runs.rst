Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps, with ideal clocks before the tree and propagated clocks after it. Figures that rest on the SRAM models are estimates, because the SRAMs have a typical view only.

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
   * - ``bank-synth-gated``
     - 6ef7354
     - bank
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,564
     - 13,337 cells
   * - ``top-synth-gated``
     - 6ef7354
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,838
     - 146,904 with four bank macros
   * - ``bank-route-1``
     - 04de42a
     - bank
     - global route (detailed route stopped)
     - -40.7
     - -105
     - repaired after the tree (4,330 cells)
     - 0
     - not run
     - 38,564 at synthesis
     - 175.5 x 171.18 die
   * - ``top-place-2``
     - 8493fef
     - top
     - global route (trial, stopped)
     - -501 after the tree
     - -1,840
     - +7
     - M6 over inner banks
     - not run
     - 58,769 at synthesis
     - 904 x 175 die
   * - ``top-place-3``
     - 04de42a
     - top
     - detailed placement
     - -65.3
     - -1,050
     - not run
     - not run
     - not run
     - 42,370 at synthesis
     - 904 x 175 die
   * - ``bank-route-2``
     - 4181fa4
     - bank
     - GDS and sign-off (``wcc_bank_s3r``, SIGNOFF OPEN)
     - -103.8 routed (-30.9 at global route)
     - -53,560 routed
     - -44.4 at FF routed
     - 0
     - 3 router shorts; deck clean
     - 38,558 at synthesis, 48,759 placed
     - 175.5 x 171.18 die
   * - ``top-place-4``
     - 4181fa4
     - top
     - detailed placement
     - -10.3
     - -21
     - not run
     - not run
     - not run
     - 42,904 at synthesis
     - 904 x 175 die
   * - ``top-place-5``
     - 4181fa4 (12 um channels)
     - top
     - detailed placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-cts-1``
     - 4181fa4 (12 um channels)
     - top
     - clock tree, stopped in hold repair
     - -124.5 before repair
     - n/a
     - -547.9 left
     - not run
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``bank-route-3``
     - 4181fa4 (RTL), 7db8617 (grid bridge)
     - bank
     - GDS and sign-off (``wcc_bank_s4r2``)
     - -77.2 routed (-25.1 at global route)
     - -39,050 routed
     - -46.4 at FF routed
     - 0
     - 0 router violations; deck clean
     - 38,558 at synthesis
     - 175.5 x 171.18 die
   * - ``top-place-6``
     - 4181fa4 (RTL), 64af27c
     - top
     - detailed placement
     - -49.4
     - -89
     - not run
     - not run
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-cts-2``
     - 4181fa4 (RTL), af742a1
     - top
     - clock tree and repair, hold repair at its buffer limit
     - 0.0
     - 0
     - -129.6 left
     - not run
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-route-1``
     - 4181fa4 (RTL), aafdd42
     - top
     - global route, stopped without converging
     - n/a
     - n/a
     - -129.6 left from the tree
     - about 31,000, 90% of it in the top region
     - not run
     - 65,526 on the tree database
     - 908 x 175 die
   * - ``top-place-7``
     - 4181fa4 (RTL), a982146 (SRAMs at the region's ends)
     - top
     - detailed placement
     - -49.6
     - -76
     - not run
     - not run
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-cts-3``
     - 4181fa4 (RTL), a982146 (group balance, scan reorder)
     - top
     - clock tree and repair
     - -310.1 (long scan hops)
     - -352
     - -19.5 left, 6,384 buffers
     - not run
     - not run
     - 60,591 on the tree database
     - 908 x 175 die
   * - ``top-cts-3b``
     - 4181fa4 (RTL), repair of ``top-cts-3`` with the band-order reorder
     - top
     - clock tree repair again
     - -17.5
     - -49
     - -11.4 left, 8,678 buffers
     - not run
     - not run
     - 62,879 on the tree database
     - 908 x 175 die
   * - ``top-route-2``
     - 4181fa4 (RTL), a982146
     - top
     - global route, stopped without converging
     - n/a
     - n/a
     - from the tree
     - 21,931 after five passes, 76% at x = 450 to 500 um
     - not run
     - 60,591 on the tree database
     - 908 x 175 die
   * - ``bank-route-4``
     - 4181fa4 (RTL), a982146 (scan reorder), threshold voltage ECO of the next commits
     - bank
     - GDS and sign-off (``wcc_bank_s5r``)
     - -23.9 routed (-16.6 at global route)
     - -48 routed
     - -49.2 at FF routed
     - 0
     - 0 router violations; deck clean
     - 45,508 routed
     - 175.5 x 171.18 die
   * - ``top-place-8``
     - 4181fa4 (RTL), 10535c9 (wider SRAM pin gaps)
     - top
     - detailed placement
     - -285.1 (scan output 8), -27.4 on functional paths
     - -477
     - not run
     - not run
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-cts-4``
     - 4181fa4 (RTL), 10535c9
     - top
     - clock tree and repair
     - -107.2 (scan output 8)
     - -187
     - -9.0 left, 5,163 buffers
     - not run
     - not run
     - 58,786 on the tree database
     - 908 x 175 die
   * - ``top-route-3``
     - 4181fa4 (RTL), 10535c9
     - top
     - global route, stopped without converging
     - n/a
     - n/a
     - from the tree
     - 46,291 after five passes
     - not run
     - 58,786 on the tree database
     - 908 x 175 die
   * - ``top-place-9``
     - 4181fa4 (RTL), 6e2c6c9, ``GPL_ROUTABILITY_DRIVEN = 0``
     - top
     - global placement only, trial
     - n/a
     - n/a
     - not run
     - diverged at 19.3% placement overflow
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-place-10``
     - 4181fa4 (RTL), 6e2c6c9, ``PLACE_DENSITY = 0.80``
     - top
     - global placement only, trial
     - n/a
     - n/a
     - not run
     - stopped at 19.2% placement overflow
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-place-11``
     - 4181fa4 (RTL), channel stages held in their channels, ``GPL_KEEP_OVERFLOW = 0``
     - top
     - global placement, stopped
     - n/a
     - n/a
     - not run
     - diverged near 19.5% placement overflow
     - not run
     - 42,904 at synthesis
     - 908 x 175 die
   * - ``top-place-12``
     - 4181fa4 (RTL), as 11 without timing-driven placement, density 0.60
     - top
     - placement, tree
     - -1,008 after placement (bank 3 reset pin); -234 after the tree
     - -676
     - -11.0 after 5,754 buffers
     - diverged at placement; see ``top-route-4``
     - not run
     - 60,986 on the tree database
     - 908 x 175 die
   * - ``top-route-4``
     - 4181fa4 (RTL), ``top-place-12`` with the bank's layer reserves
     - top
     - global route, stopped
     - n/a
     - n/a
     - from the tree
     - 27,708 after five passes (worst 10,142 gcells)
     - not run
     - 60,986
     - 908 x 175 die
   * - ``top-place-13``
     - 4181fa4 (RTL), as 11 at density 0.45
     - top
     - placement; tree stopped (DPL-0036 in the west channel)
     - -556 in placement repair (``scan_out[15]``)
     - n/a
     - not run
     - not run
     - not run
     - n/a
     - 908 x 175 die
   * - ``top-place-14``
     - 4181fa4 (RTL), as 13 with scan output gates and rows shared by area
     - top
     - placement, trial global route; tree stopped (DPL-0036)
     - -96.2 (bank 0 reset pin)
     - -96
     - not run
     - 1,147 after five passes, before the tree
     - not run
     - n/a
     - 908 x 175 die
   * - ``top-place-15``
     - 4181fa4 (RTL), 9741f69: SRAMs beside the region's edges
     - top
     - placement, trial global route
     - -11.0 (bank 0 reset pin)
     - -11
     - not run
     - 373 after five passes, before the tree
     - not run
     - n/a
     - 908 x 175 die
   * - ``top-cts-5``
     - 4181fa4 (RTL), 9741f69
     - top
     - clock tree and repair
     - +0.4
     - 0
     - -6.8 left, 5,429 buffers
     - n/a
     - not run
     - 60,458 on the tree database
     - 908 x 175 die
   * - ``top-route-5``
     - 4181fa4 (RTL), 9741f69
     - top
     - global route, in its rip-up passes
     - n/a
     - n/a
     - from the tree
     - 2,270 after five passes, 268 after ten, 849 after fifteen
     - not run
     - 60,458
     - 908 x 175 die
   * - ``bank-route-5``
     - 4181fa4 (RTL), f2fd0e4 without its port buffers (routed repair, whole block routed again)
     - bank
     - routed repair and detailed route; database not used
     - -432.6 after routing (+10.4 predicted before it)
     - -346,709
     - -47.3 at FF
     - n/a
     - 0 router violations
     - 50,964
     - 175.5 x 171.18 die
   * - ``top-route-6``
     - 4181fa4 (RTL), 85bc0da without its scan output buffers (no M6 reserve)
     - top
     - global route, stopped in the antenna check
     - n/a
     - n/a
     - from the tree
     - 386 after five passes, 20 after ten, 1 after fifteen, 0 at the end
     - not run
     - 60,458
     - 908 x 175 die
   * - ``top-route-7``
     - 4181fa4 (RTL), 9601771 (scan enable tree and port buffers before global route)
     - top
     - detailed route stopped in its second pass (64,652 violations after the first, 109 minutes)
     - -58.2 on placement estimates
     - -2,131 on placement estimates
     - -283.7 at FF on placement estimates (sensor ``en``)
     - 376 after five passes, 23 after ten, 0 at the end
     - 64,652 after the first pass
     - 61,300 (60,458 with 820 repair and 22 port buffers)
     - 908 x 175 die
   * - ``top-route-8``
     - 4181fa4 (RTL), 491881c (route of ``top-route-7``'s global route, first pass only)
     - top
     - first detailed pass, GDS, whole sign-off ``wcc_top_s8r1`` (SIGNOFF FAIL, 10 checks passed)
     - -376.1 (sign-off, extracted)
     - n/a
     - -144.7 at SS, -135.9 at FF (sign-off)
     - 0 (global route of ``top-route-7``)
     - 64,652 after the first pass
     - 61,300
     - 908 x 175 die
   * - ``top-route-9``
     - 4181fa4 (RTL), 5db06e8 (strips beside the banks closed, repair on the global route)
     - top
     - global route and its repair; detailed route stopped after its first pass
     - -17.2 on the global route's parasitics (-121.4 before the repair)
     - n/a
     - +5.0 at FF on the global route's parasitics (-60.9 before)
     - 589 after five passes, 47 after ten, 2 after fifteen, 0 at the end and after the repair
     - 70,341 after the first pass (64,652 for ``top-route-7``)
     - 62,699 (61,300, with 1,400 buffers added and 1 removed by the repair)
     - 908 x 175 die
   * - ``bank-route-6``
     - 4181fa4 (RTL), 7bc0143 (routed repair), threshold voltage ECO
     - bank
     - routed repair, whole detailed route, GDS and sign-off (``wcc_bank_s9r``)
     - -32.6 routed, after the ECO (-93.7 before it)
     - -275
     - -11.6 at FF routed
     - n/a
     - 0 router violations after 8 passes; deck clean
     - 46,478 routed
     - 175.5 x 171.18 die
   * - ``top-wide-1``
     - 4181fa4 (RTL), 03ae1f7 (flow), ``TOP_REGION=200``, density 0.38
     - top
     - global route with its repair
     - -497.3 after the repair (scan hop into bank 3)
     - n/a
     - +5.0 at FF on the global route's parasitics
     - 252 after five passes, 0 at the end
     - not routed in detail
     - n/a
     - 968 x 175 die
   * - ``top-tall-1``
     - 4181fa4 (RTL), 03ae1f7 and the outline setting (flow), ``TOP_DIE_HEIGHT=227``
     - top
     - global route with its repair; first detailed pass on the first attempt's global route without the repair
     - -35.9 after the repair
     - about -119
     - +4.6 at FF on the global route's parasitics
     - 2 after five passes, 0 after seven
     - 45,683 after the first pass
     - n/a
     - 908 x 227 die
   * - ``bank-route-7``
     - 4181fa4 (RTL), 58a2f16 (flow), on ``bank-route-6``
     - bank
     - routed ECO round 1: repair, first incremental detailed pass, unfinished
     - -23.1 on the repair's estimate
     - n/a
     - +10.0 at FF on the repair's estimate
     - 0
     - 5,354 after the first pass of the changed nets' route
     - 52,017
     - n/a
   * - ``top-grid-1``
     - 0832c76 (flow), on a copy of ``top-tall-1``'s first detailed pass
     - top
     - grid laid again, power and static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 4.57% VDD, 4.29% VSS at the banks (was 5.42%, 5.30%)
   * - ``top-grid-2``
     - 9101718 (flow), as ``top-grid-1``
     - top and bank
     - mid-height landings in the banks, power and static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 2.33% VDD, 2.28% VSS in the top region, 1.30%, 1.52% at the banks
   * - ``top-grid-3``
     - 387bf8a (flow), as ``top-grid-1``
     - top
     - row-end straps in the top region, power and static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 1.30% VDD, 1.52% VSS (was 2.33%, 2.28%)
   * - ``top-tall-2``
     - 4181fa4 (RTL), 1fad00b and 7b78a25 (flow), density 0.32, padding 1, anchors
     - top
     - global route; its repair stopped in hold repair
     - -19.6 after the setup repair on the global route's parasitics
     - n/a
     - -57.8 at FF, repair unfinished
     - 0 after ten passes
     - not routed in detail
     - n/a
     - 908 x 227 die
   * - ``top-route-10``
     - as ``top-tall-2``, global route without the repair hook
     - top
     - first detailed pass, 8 threads
     - n/a
     - n/a
     - n/a
     - 0
     - 30,250 at 80% of the first pass's tiles, stopped
     - n/a
     - 908 x 227 die
   * - ``top-tall-3``
     - 4181fa4 (RTL), d9cd38a (flow), keep-registers synthesis; global route again at 8894ed9 (M2 30%, M3 35% in reserve)
     - top
     - global route and its repair
     - -184.9 after the repair on the global route's parasitics
     - n/a
     - -118.4 at FF after the repair (buffer budget reached)
     - 0
     - not routed in detail
     - n/a
     - 908 x 227 die
   * - ``top-route-11``
     - as ``top-tall-3``, 8 threads
     - top
     - first detailed pass, stopped at 30% of its tiles
     - n/a
     - n/a
     - n/a
     - 0
     - 11,154 at 20%, 11,478 at 30%
     - n/a
     - 908 x 227 die
   * - ``top-tall-4`` to ``top-tall-6``
     - 30b4e69, 4fb0e55, 21b884c (flow), staging array
     - top
     - global placement diverged (GPL-0305) or stalled at 7.7 to 12.5% overflow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 908 x 227 die
   * - ``top-tall-7b``
     - 8894ed9 (flow), staging array, no routability mode, density 0.32, padding 1
     - top
     - global route and its repair
     - -692.4 after placement (one scan input net), -189.0 after the tree, -365.8 on the global route's parasitics
     - n/a
     - -76.1 at FF on the global route before repair
     - 0
     - not routed in detail
     - n/a
     - 908 x 227 die
   * - ``top-route-12``
     - as ``top-tall-7b``, 8 threads
     - top
     - first detailed pass, stopped at 30% of its tiles
     - n/a
     - n/a
     - n/a
     - 0
     - 9,365 at 20%, 9,729 at 30%
     - n/a
     - 908 x 227 die
   * - ``bank-route-8``
     - 264f493 (flow), ECO round 2 from ``bank-route-6``
     - bank
     - routed ECO, final database and GDS
     - -6.8 on the flow's extraction (+6.2 on the repair's estimate)
     - -7
     - -31.6 at FF on the flow's extraction (+3.1 on the estimate)
     - 0
     - 0 after the route's seventh pass (attempt f)
     - 51,099
     - n/a
   * - ``top-route-13``
     - as ``top-tall-7b``, 8 threads, the whole first pass
     - top
     - first detailed pass, ended by the kernel's out-of-memory kill at 80% of its tiles (30.4 GB)
     - n/a
     - n/a
     - n/a
     - 0
     - 18,832 at 50%, 23,106 at 80%
     - n/a
     - 908 x 227 die
   * - ``top-tall-8``
     - d6114ed (flow), staging array, density 0.32 and padding 1 in the configuration, long links split after placement
     - top
     - global route and its repair
     - 0.0 after placement, -21.8 after the tree, -206.7 after the repair on the global route
     - n/a
     - -9.9 at FF after the repair on the global route
     - 0
     - first detailed pass in ``top-route-14``
     - n/a
     - 908 x 227 die
   * - ``top-route-14``
     - d6114ed (flow), as ``top-tall-8``, 8 threads
     - top
     - first detailed pass to its end (``make top-route-part1``, 1 h 27 min, 31.6 GB)
     - n/a
     - n/a
     - n/a
     - 0
     - 33,479 (31,918 markers in the report): 17,683 in the staging array, 3,651 at bank 1's pin edge
     - n/a
     - 908 x 227 die
   * - ``top-route-15``
     - 8f3b771 (flow, reverted after this run), as ``top-route-14`` with the M5 blockage edges kept 0.032 um from the first free track
     - top
     - first detailed pass to its end, on the global route of ``top-tall-8``
     - n/a
     - n/a
     - n/a
     - 0
     - 33,425 (32,518 markers); bank 1's pin edge moved to M5 shorts inside the blockage
     - n/a
     - 908 x 227 die
   * - ``bank-route-9``
     - a5a08f8 (flow), ECO round 3 from ``bank-route-8``
     - bank
     - routed ECO, final database and GDS, sign-off run ``wcc_bank_s12_eco3``
     - -4.0 at sign-off and on the flow's extraction (+6.9 on the repair's estimate)
     - -4
     - +5.4 at FF at sign-off (+8.0 on the estimate)
     - 0
     - 0 after the route's ninth pass; sign-off DRC and LVS pass
     - 51,594
     - 7,807 (cells)
   * - ``bank-route-10``
     - d6114ed (flow), ECO round 4 from ``bank-route-9``
     - bank
     - routed ECO, final database and GDS, sign-off run ``wcc_bank_s12_eco4``
     - +1.7 at sign-off (+1.9 on the repair's estimate)
     - 0
     - +5.4 at FF at sign-off
     - 0
     - 0 after the route's fourth pass; 3 slew pins at sign-off
     - 51,598
     - 7,808 (cells)
   * - ``bank-route-11``
     - 230db83 (flow), ECO round 5 from ``bank-route-10``
     - bank
     - routed ECO, final database and GDS; ``SIGNOFF PASS`` in run ``wcc_bank_s12_eco5``
     - +1.6 at sign-off (+3.2 on the repair's estimate)
     - 0
     - +4.2 at sign-off
     - 0
     - 0 after the route's second pass; sign-off DRC and LVS pass
     - 51,601
     - 7,809 (cells)
   * - ``bank-chain-1``
     - ac35436 (flow), the bank's stages of ``make signoff`` under their keys from an empty build folder
     - bank
     - routed, final, threshold voltage ECO and ECO round 2's repair; round 2's route stopped in its first resume to free memory
     - +11.6 after round 2's repair on the sign-off tool's extraction of the route
     - 0
     - -70.3 at FF after round 2's swaps, +3.0 after its hold repair
     - 0
     - 0 after the route's 19th pass (22,603 after the first); round 2's route left 2,464 after its first pass and 342 at 60% of its resume
     - 50,092 before round 2, 51,135 after its repair
     - not read
   * - ``top-tall-9``
     - c22a515 (flow), staging array centered, row controls over four columns, two repair rounds on the global route; bank views from ``bank-chain-1``'s global route
     - top
     - global route and its two repair rounds
     - -24.8 after placement, -21.9 after the tree, -275.3 before the repair on the global route, -71.0 after round 1 and -21.4 after round 2 (40 endpoints)
     - -295
     - +2.6 at FF and +2.3 at SS after round 2 (-8.1 at FF after round 1)
     - 0
     - first detailed pass on its tree's plain global route in ``top-route-16``
     - n/a
     - 908 x 227 die
   * - ``top-route-16``
     - c22a515 (flow), the tree of ``top-tall-9`` routed globally without the repair, 8 threads
     - top
     - first detailed pass to its end (``make do-top-route-part``, 1 h 50 min, 31.6 GB)
     - n/a
     - n/a
     - n/a
     - 0
     - 34,990 (32,846 markers): 18,959 in the array, 4,095 at bank 1's pin edge, 77 at bank 2's
     - n/a
     - 908 x 227 die
   * - ``bank-chain-2``
     - d442770 (RTL), c22a515 (flow), the bank's stages of ``make signoff`` from synthesis on the repaired RTL
     - bank
     - routed, final, threshold voltage ECO, ECO round 2's repair; round 2's route stopped at its time limit and its resumes failed on the supply nets
     - -233.9 after the repair on the global route, -173.0 after the threshold voltage ECO, -64.7 after round 2's slew repair and -105.8 on its estimate after its swaps
     - -389,913 after the repair on the global route
     - +3.0 at FF after round 2's repair
     - 0
     - 0 after the route's 17th pass (23,021 after the first); round 2's route left 2,564 after two passes
     - 38,251 at synthesis, 50,601 after round 2's repair
     - 175.5 x 171.18 block
   * - ``top-tall-10``
     - d442770 and 25115ea (RTL), c22a515 (flow); bank views from ``bank-chain-2``'s global route
     - top
     - global route and its two repair rounds
     - +0.1 after placement, -45.7 after the tree, -283.0 before the repair on the global route, -90.2 after round 1 and -32.0 after round 2 (2 endpoints)
     - n/a
     - -4.6 at FF and +6.0 at SS after round 2
     - 0
     - n/a
     - n/a
     - 908 x 227 die
   * - ``bank-chain-3``
     - 0fdb107 and 1855442 (flow): mask SRAM flush with the tag SRAM's east edge, soft blockage west of it, global route a stage of its own, 11 routing threads
     - bank
     - routed, final, threshold voltage ECO, ECO rounds 2 to 5 routed clean, views, sign-off: SIGNOFF OPEN (slack, clocks, electrical)
     - -156.6 before and -25.6 after the repair on the global route, -19.1 after the threshold voltage ECO, -10.3 at sign-off after round 2 (29 endpoints, tag SRAM read-modify-write), -11.0 on round 3's extraction and at sign-off after round 5 (33 endpoints)
     - -135 at sign-off after round 2
     - -7.2 at FF at sign-off after round 2 (3 endpoints), +4.0 on round 3's extraction and at sign-off after round 5
     - 0
     - 0 after the route's 11th pass (21,403 after the first); rounds 2 and 3 routed to 0; sign-off DRC and LVS pass in ``wcc_bank_c3_eco2``
     - 38,251 at synthesis, 50,575 after round 2's repair
     - 175.5 x 171.18 block
   * - ``top-tall-11``
     - 1855442 (flow); bank views from ``bank-chain-3``'s global route
     - top
     - global route and its two repair rounds
     - +0.4 after placement, +1.5 after the tree, -124.7 before the repair on the global route, -130.5 after round 1 and -70.4 after round 2 (87 endpoints)
     - -3,282 after round 2
     - -3.3 at FF and -0.6 at SS after round 2
     - 0
     - n/a
     - n/a
     - 908 x 227 die
   * - ``bank-chain-4``
     - 3e596af (RTL), 3e2e905 (flow), tree's hold repair with a 10 ps margin (not kept)
     - bank
     - global route; its incremental route after the repair ended congested (GRT-0116)
     - +5.3 after the tree, -264.8 before and -176.4 after the repair on the global route
     - n/a
     - 2,711 hold buffers in the tree stage
     - congested after the repair
     - n/a
     - 38,825 at synthesis
     - 175.5 x 171.18 block
   * - ``bank-chain-5``
     - 3e596af (RTL), 3e2e905 (flow)
     - bank
     - routed (2 violations left), final, threshold voltage ECO
     - +0.8 after placement, +5.3 after the tree, -221.3 before and +0.9 after the repair on the global route, -10.3 after the threshold voltage ECO (8 endpoints)
     - n/a
     - -104.4 at FF after the threshold voltage ECO (5,031 endpoints): the tree's root net ran 42 um outside its pins' box
     - 0
     - 2 after the route's last pass (22,761 after the first)
     - 38,825 at synthesis, 44,955 after the threshold voltage ECO
     - 175.5 x 171.18 block
   * - ``bank-chain-6``
     - 3e596af (RTL), b4738b8 (flow), 241ae92 for ECO round 2
     - bank
     - routed (1 violation left), final, threshold voltage ECO, sign-off of that database (``wcc_bank_c6_eco0``: SIGNOFF FAIL), ECO round 2
     - -325.1 before and -42.0 after the repair on the global route, -48.3 after the threshold voltage ECO and at sign-off (5 endpoints, tag SRAM to data SRAM address), +8.1 on round 2's repair estimate
     - -103 at sign-off
     - -37.5 at FF after the threshold voltage ECO (1,210 endpoints); at sign-off -4.0 at SS and -18.3 at TT; +3.0 at FF on round 2's repair estimate
     - 0
     - 1 short after the route (tag_row[159] at the tag SRAM's pins); sign-off DRC deck and LVS pass
     - 38,825 at synthesis, 50,325 at the threshold voltage ECO (fill excluded), 51,875 after round 2's repair
     - 175.5 x 171.18 block
   * - ``top-tall-12``
     - b4738b8 (flow); bank views from ``bank-chain-6``'s global route
     - top
     - global route and its two repair rounds
     - +0.2 after placement, +0.3 after the tree, -283.4 before the repair on the global route, -209.6 after round 1 and -116.2 after round 2 (151 endpoints)
     - n/a
     - -16.6 at FF and -0.2 at SS after round 2; 4,781 hold buffers in the tree stage
     - 0
     - n/a
     - n/a
     - 908 x 227 die
   * - ``bank-chain-7``
     - 3e596af (RTL), 91866f8 (flow), af9220f for ECO round 2's resume
     - bank
     - routed (0 violations), final, threshold voltage ECO, ECO round 2 (route stopped at its time limit, continued by hand to 0 violations), final database; sign-off ``wcc_bank_c7_eco2`` not ended when recorded
     - -334.2 before and -58.4 after the repair on the global route, -8.8 after the threshold voltage ECO (1 endpoint), -50.1 on the sign-off tool's extraction of it, +6.8 on round 2's repair estimate, -47.3 at sign-off after round 2 (9 endpoints)
     - -5,493 on the sign-off tool's extraction before round 2, 0 on its repair estimate, -120 at sign-off after it
     - -93.2 at FF after the threshold voltage ECO (4,348 endpoints; the tree's root net routed 39.3 um outside its pins' box); +3.0 at FF, +10.1 at SS and +6.3 at TT on round 2's repair estimate; at sign-off after round 2 -41.6 at FF (311 endpoints) and -26.0 at TT
     - 0
     - 0 after the route's 12th pass; round 2's route 2,117 at its time limit, 0 after six more passes without a rip-up; sign-off LVS passes, DRC deck not reported
     - 38,831 at synthesis, 49,312 at the threshold voltage ECO (fill excluded), 50,192 after round 2's repair
     - 175.5 x 171.18 block
   * - ``top-tall-13``
     - 91866f8 (flow); bank views from ``bank-chain-7``'s global route
     - top
     - global route and its two repair rounds
     - 0.0 after placement, -13.8 after the tree, -107.3 after round 2 on the global route (34 endpoints; ``u_bank0/rst_n``)
     - n/a
     - -13.9 at FF and -4.3 at SS after round 2
     - 0
     - n/a
     - n/a
     - 908 x 227 die

Records
-------

- ``first_synthesis.rst``: first cell counts at both levels and the choice of ``EVICT_SLOTS``.
- ``bank_place_1.rst``: the bank's first placement on its floorplan.
- ``clock_gating.rst``: cell counts before and after the clock gates.
- ``bank_route_1.rst``: the bank's clock tree and global route.
- ``bank_route_2.rst``: the bank placed at a lower density, so that its detailed route converges.
- ``top_place_2.rst``: the top on the bank's own views, its clock trunk and a trial global route.
- ``top_place_3.rst``: the clock-gated top with its channel stages.
- ``top_place_4.rst``: the top with the register read crossing's reset removed, placed within the target.
- ``top_cts_1.rst``: the top with 12 um channels, and its clock tree stage.
- ``bank_route_3.rst``: the bank with its grid bridged over SRAM column A, routed clean, and its sign-off.
- ``top_bank_blockage_trial.rst``: why M6 overflowed over the inner banks, and the bank LEF copy for the top.
- ``top_route_1.rst``: the top with its channel stages in the channels and its links buffered at their drivers, its clock tree and route.
- ``top_route_2.rst``: the top with its SRAMs at the ends of the top region, the clock gate group balance, the scan reorder after the tree, and two global routes that do not converge.
- ``bank_route_4.rst``: the bank with its scan chains reordered after the tree, the threshold voltage ECO, and its sign-off.
- ``top_route_3.rst``: the top's global placement stop, its channel stages placed before global placement, the scan output gates, and the SRAMs moved beside the top region's edges, which cut the global route's overflow tenfold.
- ``bank_route_5.rst``: the bank's routed repair with the whole block routed again, clean but slower, and why.
- ``top_route_4.rst``: the scan shift miss on chains 8 to 15, the top's global route without an M6 reserve, and the scan enable tree.
- ``top_route_5.rst``: the top's first pass to GDS and its first whole sign-off, where its detailed route fails, the clock wire estimates, the strips beside the banks, and the repair on the global route.
- ``bank_route_6.rst``: the bank's routed repair on sign-off's parasitics with the whole block routed again, hold within 12 ps and clock pin slew met, and its sign-off.
- ``gatesim_scan_reset.rst``: why sign-off's gate simulation fails the reset test in scan mode, and the own check in its place.
- ``rtl_freeze.rst``: the RTL freeze, each RTL change before it with its reason, and the first full pass's reports read for RTL needs.
- ``top_outline_study.rst``: a wider top region and a taller die taken to global route, and the taller die's first detailed pass.
- ``own_checks.rst``: the project's own checks, each seen to fail on a bad input.
- ``bank_route_8.rst``: the bank ECO's second round, from the misses at sign-off only, to a routed database.
- ``bank_route_7.rst``: the bank's routed ECO stage, the causes of its setup and slew misses, and its first round.
- ``top_grid.rst``: the top's grid reworked for the 4:1 outline, and the landings at the banks' mid-height.
- ``top_route_7.rst``: the staging rows as an array, larger M2 and M3 reserves, and the first detailed passes on both.
- ``bank_route_9.rst``: the cause of the second ECO round's hold misses, and rounds 3 and 4 of the bank's routed ECO.
- ``top_route_6.rst``: the first full pass on the 4:1 outline, with the lower density, the anchored registers and the bounded repair on the global route.
- ``rtl_compare.rst``: why sign-off's RTL comparison left registers without partners, and the synthesis setting that keeps them.
- ``stage_keys.rst``: the stages keyed on their inputs' checksums, and the time each stage of ``make signoff`` takes.
- ``handoff.rst``: the hand-off views and their checks, tried on ``top-route-8``.
- ``top_route_8.rst``: the bank's stages from an empty build folder, the staging array centered with its row controls spread, the repair on the global route in two rounds, and the first detailed pass on them.

``signoff.csv`` holds the main figures of the last recorded whole sign-off run of each level. ``signoff run signoff/NAME.toml --record`` writes it, and the sign-off tool's record check compares later runs with it.
- ``rtl_repair_layout.rst``: both levels laid out again on the repaired RTL, the bank's placement misses that the ECO rounds cannot take, the resumed route's failure on the supply nets, the mask SRAM moved under the tag SRAM's east part, and the tag SRAM's read-modify-write path that is left.
