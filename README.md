# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Routed layout](runs/rockfish_pce_route.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge, and `clk` enters at the middle of the east edge.

## Targets and results

Release 2.4 is the block's current hand-off: release 2.3's RTL, synthesis and placement, with the tree builder's leaves aimed at 50 ps of slew and the clock trunk routed first at global route. Its engines end a save wave when the wave's last burst is granted and set up the next wave while the earlier one's write responses and frees are outstanding, so a full compute unit saves in at most 3,131 cycles wherever the 4 KB boundaries fall in the records (`make check-save-sweep`, 8,192 layouts of two wave families), where release 2.0.1's RTL took up to 3,259. Each free and write response, and each bad W beat, names its wave by a slot that its queue entry or burst carries (`doc/spec.rst`). The register port declares every signal ahead of its use, which `make check-rtl-frontend` holds with a standard frontend. The placement stage moves the W FIFO slices that the first placement leaves over lanes 0 and 1, where the west end's buses cross, to the nearer side, and the AXI manager's registers but its R beat registers into the west block, and holds them through the timing-driven placement; the west cut at global route then reads below release 2.0.1's on every layer (`runs/routing.rst`, Release 2.3). The tree builder's leaves aim at 50 ps of slew, which builds the trees of main taps 1, 3 and 4 a level shallower, and the global route routes the six trunk nets alone before the other nets, so that no trunk net detours round full M6 rows and the taps come as matched; the clock network draws 7.42 mW, and the mean clock insertion at SS is 279.9 ps (`runs/clock_tree.rst`, Release 2.4). The route stage routes a trunk net again where the router leaves it at the default width beside two taps (`runs/clock_tree.rst`, Release 2.3).

| target | limit | result, release 2.4 | from | state |
|---|---|---|---|---|
| functional clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | setup slack +74.7 ps (estimate), 97,367 endpoints timed; macro setup and hold requirements derated 10% | 2.4 record run, sign-off `slack` | met |
| hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 ps | +5.0 ps at FF, +14.1 ps at TT, +22.9 ps at SS (worst of both modes) | 2.4 record run, sign-off `slack` | met |
| scan shift at 100 MHz, full scan, clock gating | 10 ns | `scan_en` timed: setup +5.64 ns, hold +5.0 ps at FF; 17,768 flops shift correctly through 16 chains of 1,110 and 1,111 | 2.4 record run, sign-off `slack`, `make check-scan` on the final netlist | met |
| port budgets, port-register window | 375, 515 and 470 ps; 46.9 ps | constraints pass; port registers within 37.3 ps of the mean at SS; resolved budgets in `doc/integration.rst` | 2.4 record run, sign-off `sdc`, `clocks`; `make check-budgets` | met |
| full-CU save time | 3,150 cycles | 3,131 at the slowest of 8,192 record layouts (3,130 on the workload's layout, the slowest offset for its waves on release 2.0.1's RTL) | `make check-save-sweep`; 2.4 record run, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | 2.4 record run, bench `test=workload` | met |
| starting utilization | 46% | 46.6% of the scan netlist and macros | 2.4 record run, floorplan check | met (within the check's 1 point) |
| outline | 34,298 um2 | 368 x 93.2 um, 34,297.6 um2, pins and pin order of release 1.2 (the pin table is built from the same settings) | 2.4 record run, sign-off `goals`, `make check` | met |
| routing layers | signals M1 to M7, supply M8 and M9 | no signal wire on M8 or M9; 0 router violations, DRC and LVS clean | 2.4 record run, sign-off `routing`, `drc`, `lvs`, `make check-route` | met |
| static IR drop | 3% per rail | sign-off 1.98% on VDD and 2.13% on VSS at 190.9 mW on the workload's activity, 167.3 mW of it the macros' Liberty power (estimate) | 2.4 record run, sign-off `ir`, `power` | met |
| static IR drop, every cell at the timer's default activity | 3% per rail | 1.95% on VDD, 2.00% on VSS | 2.4 record run, `make check-ir` | met |
| SLVT share | 25% of cells | 6.6% on the final layout (2.5% at placement) | 2.4 record run, Vt-mix checks | met |
| cell count | about 48,000 | 52,437 synthesized with `NUM_WCE` 2 (51,914 at 2.0.1); 69,363 placed without taps and fill, of them 2,576 hold cells and port delay cells | 2.4 record run, sign-off `size`, `make report-hold-cells` | about 4,400 over the plan's estimate, see `runs/num_wce_and_outline.rst` |
| setup at SS against release 1.2 | at least +37.2 ps | +74.7 ps | 2.4 record run, sign-off `slack` | met |
| mean clock insertion at SS | at most 300 ps | 279.9 ps (295.0 ps at 2.3, 292.3 ps at 2.2, 316.1 ps at 2.1, 296.1 ps at 2.0.1); skew 52.7 ps, slew 41.1 ps at TT | 2.4 record run, sign-off `clocks`, `make check-insertion` | met |
| trunk at its rule's width on the final layout | no default-width segment | every M6 and M7 run of the six trunk nets at 0.160 um | 2.4 record run, `make check-trunk` | met |
| west cut at global route | 75% of the tracks, each layer's worst column from the west edge through lane 1 | M2 78.4%, M4 88.0%, M6 85.6% (77.8%, 87.4%, 85.4% at 2.3; 87.8%, 90.2%, 90.7% at 2.2; 82.9%, 89.0%, 90.3% at 2.0.1) | 2.4 record run, `make check-west-cut` | missed, listed; below release 2.0.1 on every layer, see `runs/routing.rst` |
| input-port hold cells, port buffers made delay cells counted | below release 1.1's 2,324 | 762 inserted and 1,547 port buffers made delay cells, 2,309 (2,491 at 2.3, 2,534 at 2.2, 2,600 at 2.1, 2,550 at 2.0.1) | 2.4 record run, `make report-hold-cells` | met |
| clock power at TT, workload activity | at most release 1.2's 7.50 mW | 7.42 mW (8.01 mW at 2.3, 7.69 mW at 2.2, 8.04 mW at 2.1, 7.98 mW at 2.0.1) | 2.4 record run, sign-off `power` | met |
| flow against sign-off | within 2 ps, or explained | all 12 worst setup and hold figures within 2 ps of sign-off's (hold in shift mode at FF 1.9 ps apart, see `runs/signoff.rst`) | 2.4 record run, `make compare-signoff` | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record e2853d9) | 2.4 record run, `runs/signoff.rst` | met |

The design is one flat level, so flat timing across a hierarchy does not apply. `make signoff` exits 0: the west cut is listed in `signoff/pending` and reported as open. Still open, each in `signoff/pending` with its figure and cause:

- The west cut misses 75% on every horizontal layer, as on every release since 1.0 (`runs/routing.rst`). Release 2.4 reads M2 78.4%, M4 88.0%, M6 85.6%, up to 0.6 points above release 2.3's, where the trunk was routed with the other nets, and below release 2.0.1's 82.9%, 89.0% and 90.3%; its worst M2 and M4 columns are in the west block, which holds the AXI manager and five W FIFO slices.
- Mutants 97 (a lane's reset stuck at 0) and 102 (the re-arm's `inj_written_before`, which `make check-err-inject` catches) survive in the record run; mutant 97 is still not proved (`doc/verification.rst`).

Release 2.3 (record 0d804fa) was the hand-off before 2.4: the same RTL and placement with a slew aim of 45 ps and the trunk routed with the other nets, which drew 8.01 mW of clock power. Release 2.2 (record 75cc721) was the hand-off before 2.3: release 2.1's RTL and placement with a new tree stage, whose placement left W FIFO slices over lanes 0 and 1 and the west cut 5 points above release 2.0.1's on M2. Release 2.1 (record e0dd310) was the hand-off before 2.2: the same RTL, laid out with release 2.0.1's flow, whose mean insertion at SS missed 300 ps (316.1 ps). Release 2.0.1 (record 7a91888) was the hand-off before 2.1: release 2.0's RTL and layout with strap pairs over the lane channels' rail stubs. Release 1.2 (release commit 8274471) was a functional ECO on the routed database of release 1.1. Their figures are in the Releases table below, `runs/signoff.rst` and `runs/functional_eco.rst`.

## Building

The project needs the machine's EDA tools (listed with their versions and roles in `tools/README.rst`), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: the RTL read by a standard frontend, bench, coverage and mutants through sign-off, the reset check, the ERR_INJECT bench, the save sweep and the wave-overlap run, synthesis, floorplan and placement, equivalence of the placed netlist, early sign-off of the placed DEF, and the floorplan, pin, scan and Vt-mix checks |
| `make place` | synthesis to detailed placement in `build/flow` |
| `make signoff` | the whole flow to GDS, the sign-off command and every project check on the final layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Recorded and released runs are made in a clone with the locked folder beside it, so that the `lock` check passes |
| `make check-counters` | the ECC counters driven past 65,535 events in the team's simulator, outside sign-off's bench set |
| `make check-err-inject` | ERR_INJECT writes that replace an armed flip, meet its take, follow each other back to back or disarm, through the ports in the team's simulator, with the model replaying what the bench logged; outside sign-off's bench set |
| `make check-rtl-frontend` | the RTL read by slang in Yosys, which keeps to IEEE 1800 (a use ahead of its declaration fails), and a copy with such a use, which must be refused |
| `make check-save-sweep` | the full compute unit's save in 4,096 record layouts (every BASE offset within 4 KB in steps of 64 bytes, PITCH 193 to 256) for two wave families, failing above 3,150 cycles; reports the slowest layout as the save time |
| `make check-wave-overlap` | errors, bad beats and FREE events of a wave that arrive after its engine has taken its next wave, outside sign-off's bench set |
| `make prove-mutant-97` | mutant 97 against the release RTL from reset with the equivalence checker, after a control mutant that must fail |
| `make views` | after `make signoff`, the hand-off views of the final layout in `build/views`, on its sign-off run's parasitics (below) |
| `make check-west-cut`, `make report-west-crossings` | the west end's worst column per layer at global route against 75%, and the wires across x = 80 um by layer and by what they connect |
| `make check-trunk` | the clock trunk's wire widths read back from the final DEF; fails on a default-width run |
| `make check-insertion` | the mean clock insertion at SS from the sign-off run's report against the specification's 300 ps (`make signoff` runs it; `make ci` runs `check-insertion-fails`, which must fail on release 2.1's 316.1 ps) |
| `make compare-signoff` | the flow's worst setup and hold per mode and corner beside a sign-off run's (`make signoff` runs it) |
| `make report-clock-power` | clock power and its leakage at SS and TT on sign-off's parasitics |
| `make check-budgets` | after `make views`, holds the port budget table of `doc/integration.rst` to the hand-off SDCs, and checks that one delay edited by 1 ps fails it |
| `make bench-sim` | every bench run in the team's simulator |
| `make image` | the placed picture in `runs/` |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes.

## Hand-off views

`make views`, after `make signoff`, writes into `build/views`: the GDS, the scan-inserted final netlist, sign-off's SPEF of each corner, the abstract LEF with the pin table's pins, Liberty at SS, TT and FF for functional mode and for scan shift, the scan chain definition, and a self-contained SDC for each mode and corner. Every view and report rests on the final database and on the parasitics of its sign-off run in `build/signoff/full`. Release 1.2's views were built the same way from the ECO's database, at its release commit. Its `reports/` folder holds the timing of each mode and corner, sign-off's slack, drop per rail and power beside the views' own figures (`signoff.txt`, with copies of sign-off's reports), the cause of input hold at FF, and the checks of the LEF against the final DEF and the pin table and of the SDC in a fresh session. Figures that rest on the SRAM macros' typical-only views are estimates, and each report says so in its first lines. `doc/integration.rst` is written for the top-level team, and `runs/handoff.rst` holds the checksums of the views of the release.

## Releases

Each release is rebuilt from its own release commit: a clone checked out at that commit, beside the locked folder, with an empty build folder, and the commands of its row. Sign-off's `lock` check compares the locked folder as it is today, whose bench is release 1.2's folded one (`tb/` with the vectors in `tests/cases/vectors/`), so a rebuild of 1.0 to 1.2 fails `lock` on the bench files and passes the rest as recorded; each record was made against the lock of its day.

| release | commit | how it was built | result |
|---|---|---|---|
| 1.0 | 7696956 (the layout of 692809c and its sign-off record) | fresh clone, empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/rockfish_pce.toml --release`, and `make views` | SIGNOFF PASS with every project check passing, but `lock` not applicable, since no locked folder stood beside the clone (review finding A1); the release run passed (29 checks, the record compared on 16 figures); every view built (`runs/handoff.rst`) |
| 1.0.1 | d61b010 (the layout of 645098a, its record 8c1d0a1) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/rockfish_pce.toml --release`, `make views` and `make check-budgets` | SIGNOFF PASS with `lock` passing and every project check passing but the west cut; the release run passed (30 checks, the record compared on 16 figures); every view built on sign-off's parasitics (`runs/handoff.rst`) |
| 1.1 | e059529 (the layout of 1ea11ec, its record b4a40b0) | as for 1.0.1 | SIGNOFF PASS with `lock` passing and every project check passing but the west cut; the release run passed (30 checks, the record compared on 16 figures, the open rows being the project's own); every view built on sign-off's parasitics (`runs/handoff.rst`) |
| 1.2 | 8274471 (the ECO layout of 3eaf298 on the 1.1 database, its record and views at 8274471) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` (release 1.1 at b7a3e63), then in the same clone `make signoff-eco SIGNOFF_FLAGS=--record` at 3eaf298, `signoff run signoff/rockfish_pce_eco.toml --release`, `make views` and `make check-budgets` | release 1.1 SIGNOFF PASS; the ECO SIGNOFF PASS (30 passed, `lock`, `goals` and `faults` among them) with every project check on its layout passing but the west cut; the release run passed (31 checks, the record compared on 16 figures); every view built on the ECO's sign-off parasitics and `make check-budgets` passed once the budget table was rewritten from them (`runs/handoff.rst`). A second fresh clone of 9e6d6f8 with an empty build folder repeated `make signoff SIGNOFF_FLAGS=--record` whole: both SIGNOFF PASS, record unchanged. The first ECO layout (8fde42c, record f39f341) was open on its setup goal and left the added registers off the scan chains |
| 2.0 | d53a1d8 (the layout of 40d68ba, its record 92bc36f) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` at 40d68ba, then in the same clone `make views` at 934db76, `make check-budgets` and `signoff run signoff/rockfish_pce.toml --release` at d53a1d8 | SIGNOFF PASS (29 passed, `lock`, `goals` and `faults` among them) with every project check passing but the west cut (listed) and the drop check at the default activity (listed); the release run passed (30 checks, the record compared on 16 figures; a first one at 934db76 ran out of disk space in `faults`); every view built on sign-off's parasitics, the LEF unchanged from 1.2 (`runs/handoff.rst`). The first 2.0 layout (d4bfd6e, record a4c5685, release run at 8656413) failed `make check-trunk` and is withdrawn with its views. Superseded by 2.0.1, whose layout differs only by the rail-end straps and what the routed stages made of them |
| 2.0.1 | 7a91888 (the layout of 82a2201, its record 7a91888) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` at 82a2201, then in the same clone, on the record commit, `signoff run signoff/rockfish_pce.toml --release`, `make views` and `make check-budgets` | SIGNOFF PASS (29 passed, `lock`, `goals` and `faults` among them) with every project check passing but the west cut (listed), so `make signoff` exited 0; the release run passed (30 checks, the record compared on 16 figures); every view built on sign-off's parasitics, the LEF and the scan chain definition unchanged from 2.0, and `make check-budgets` passed, at 5150cc7, on the budget table written from them (`runs/handoff.rst`) |
| 2.1 | e0dd310 (the layout of 73aa579, its record e0dd310) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` at 73aa579, then in the same clone at d31e2aa (the configuration's `patience = 2`) `make signoff SIGNOFF_FLAGS=--record` again on the first run's flow products, and `make views` on the record commit | the first run failed only the four checks that share the SDC audit, which ran past the default 60 minutes; the second SIGNOFF PASS (29 passed, `lock`, `goals` and `faults` among them) with every project check passing but the west cut (listed), so `make signoff` exited 0; every view built on sign-off's parasitics, the LEF unchanged since 1.2, and `make check-budgets` passed, at 8119def, on the budget table written from them (`runs/handoff.rst`); no release run was made (`runs/signoff.rst`) |
| 2.2 | 75cc721 (the layout of ecaefb1, its record 75cc721) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` at ecaefb1, then in the same clone on the record commit `signoff run signoff/rockfish_pce.toml --release` beside `make -j4 views`, then `make check-budgets` | SIGNOFF PASS (29 passed, `lock`, `goals` and `faults` among them) with every project check passing but the west cut (listed), so `make signoff` exited 0; the release run passed (30 checks, the record compared on 16 figures); every view built on sign-off's parasitics, the LEF unchanged since 1.2, and `make check-budgets` passed on the budget table written from them (`runs/handoff.rst`). A first record build of the stage at 20fa2d6 failed `make check-trunk` (and with it sign-off's `faults`) and is not released (`runs/signoff.rst`) |
| 2.3 | 0d804fa (the layout of ed533c1, its record 0d804fa) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` at ed533c1, then in the same clone on the record commit `signoff run signoff/rockfish_pce.toml --release` beside `make -j4 views`, then at c2527b0 `make check-budgets` | SIGNOFF PASS (29 passed, `lock`, `goals` and `faults` among them) with every project check passing but the west cut (listed), so `make signoff` exited 0; the release run passed (30 checks, the record compared on 16 figures); every view built on sign-off's parasitics, the LEF unchanged since 1.2, and `make check-budgets` passed on the budget table written from them (`runs/handoff.rst`). A first record build of the placement at feac13b failed `make check-trunk` (and with it sign-off's `faults`) and is not released (`runs/signoff.rst`) |
| 2.4 | e2853d9 (the layout of ee40707, its record e2853d9) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` at ee40707, then in the same clone on the record commit `signoff run signoff/rockfish_pce.toml --release` beside `make -j4 views`, then at 0e9dfdf `make check-budgets` | SIGNOFF PASS (29 passed, `lock`, `goals` and `faults` among them) with every project check passing but the west cut (listed), so `make signoff` exited 0; the release run passed (30 checks, the record compared on 16 figures); every view built on sign-off's parasitics, the LEF unchanged since 1.2, and `make check-budgets` passed on the budget table written from them (`runs/handoff.rst`) |

| figure, sign-off | 1.0.1 | 1.1 | 1.2 | 2.0 | 2.0.1 | 2.1 | 2.2 | 2.3 | 2.4 |
|---|---|---|---|---|---|---|---|---|---|
| mean clock insertion at SS | 377.7 ps | 318.8 ps | 319.1 ps | 295.8 ps | 296.1 ps | 316.1 ps | 292.3 ps | 295.0 ps | 279.9 ps |
| port registers from the mean, SS | 18.3 ps | 42.3 ps | 42.8 ps | 40.1 ps | 39.3 ps | 42.2 ps | 44.4 ps | 35.1 ps | 37.5 ps |
| clock skew, clock slew at TT | not recorded | 66.4 ps, 36.1 ps | 66.6 ps, 36.3 ps | 60.8 ps, 33.0 ps | 59.9 ps, 33.0 ps | 65.2 ps, 33.8 ps | 74.4 ps, 36.0 ps | 48.8 ps, 36.7 ps | 52.7 ps, 41.1 ps |
| setup at SS / hold at FF | +41.9 / +6.3 ps | +34.9 / +1.0 ps | +42.2 / +2.2 ps | +78.4 / +4.8 ps | +78.0 / +4.6 ps | +56.0 / +4.7 ps | +46.6 / +4.8 ps | +72.9 / +5.3 ps | +74.7 / +5.0 ps |
| hold cells, all classes (input-port inserted, port-buffer delay cells) | 5,805 (1,874, 1,484) | 2,615 (606, 1,718) | 2,658 (614, 1,718) | 2,806 (1,057, 1,511) | 2,795 (1,029, 1,521) | 2,876 (1,104, 1,496) | 2,861 (999, 1,535) | 2,720 (1,007, 1,484) | 2,576 (762, 1,547) |
| placed cells, standard-cell area | 72,539, 11,470 um2 | 69,023, 11,264 um2 | 69,439, 11,339 um2 | 68,638, 11,306 um2 | 68,617, 11,305 um2 | 69,651, 11,355 um2 | 69,737, 11,374 um2 | 69,521, 11,361 um2 | 69,363, 11,348 um2 |
| clock power at TT, workload activity | 5.51 mW | 7.36 mW | 7.50 mW | 7.98 mW | 7.98 mW | 8.04 mW | 7.69 mW | 8.01 mW | 7.42 mW |

Open at 1.0: the surviving control mutant, the untested cases of `doc/verification.rst`, and input-port hold cells that fell by only 12% (`runs/closure.rst`). Release 1.0.1 corrects the hand-off (constraints as signed off, macro checks derated, budgets as checked, views on sign-off's parasitics, one figure set) and measures the west cut over the whole west end, where it is open.

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, banks, pins, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map, reset and where requests meet
- `doc/integration.rst`: integration notes for the top level
- `doc/design_review.rst`: the reviews of the plan, of the first signed-off layout, of release 1.0 and of releases 1.0.1 and 1.1 as hand-offs, and the runs that cover each finding
- `doc/verification.rst`: what the bench, coverage, mutants and the project's checks measured, and what stays untested
- `tb/README.rst`: the testbench, its runs and its checks
- `runs/`: the run table and the record of each run that decided something, `runs/functional_eco.rst` for release 1.2's ECO
