# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Routed layout](runs/rockfish_pce_eco_route.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge, and `clk` enters at the middle of the east edge.

## Targets and results

Release 1.2 is a functional ECO on the routed database of release 1.1 (the layout of commit 1ea11ec): its ERROR events of causes 5 and 6 name the wave whose staging line failed. The RTL, model and bench changes are patches in `eco/`, and the ECO is a stage on the 1.1 database (`runs/functional_eco.rst`). In one fresh clone beside the locked folder, with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` on commit b7a3e63 rebuilt release 1.1 and gave it **SIGNOFF PASS** (29 checks passed, `lock` among them) with the recorded figures unchanged, and, after the clone was brought to commit 8fde42c (no input of the release's flow changed), `make signoff-eco SIGNOFF_FLAGS=--record` gave the ECO **SIGNOFF OPEN**: 29 checks passed, `lock` among them, and one of its own goals is open (setup at SS, below). The ECO's figures are recorded in `runs/signoff.csv` (commit f39f341). The design is therefore not signed off at release 1.2. Timing and power figures that touch the SRAM macros are estimates, because their views are typical only.

| target | limit | result, release 1.2 | from | state |
|---|---|---|---|---|
| functional clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | setup slack +34.7 ps (estimate), 99,021 endpoints timed; macro setup and hold requirements derated 10% | 1.2 record run, sign-off `slack` | met |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +1.1 ps at FF, +21.1 ps at SS | 1.2 record run, sign-off `slack` | met |
| scan shift at 100 MHz, full scan, clock gating | 10 ns | `scan_en` timed: setup +6.20 ns, hold +1.1 ps at FF; the 16 chains shift correctly, but the ECO's 118 added registers are on no chain | 1.2 record run, sign-off `slack`, `make check-scan` on the ECO netlist | missed: the added registers are not scanned |
| port budgets, port-register window | 375, 515 and 470 ps; 46.9 ps | constraints pass; port registers within 42.6 ps of the mean at SS; resolved budgets in `doc/integration.rst` | 1.2 record run, sign-off `sdc`, `clocks`; `make check-budgets` | met |
| full-CU save time | 3,150 cycles | 3,133 | 1.2 record run, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | 1.2 record run, bench `test=workload` | met |
| starting utilization | 46% | 46.7% of the scan netlist and macros | floorplan check of release 1.1 | met (within the check's 1 point) |
| outline | 34,298 um2 | 368 x 93.2 um, 34,297.6 um2, unchanged by the ECO | 1.2 record run, sign-off `goals`, `frozen` | met, frozen with the RTL |
| routing layers | signals M1 to M7, supply M8 and M9 | no signal wire on M8 or M9; 0 router violations, DRC and LVS clean | 1.2 record run, sign-off `routing`, `drc`, `lvs`, `make check-route` on the ECO | met |
| static IR drop | 3% per rail | 2.14% on VDD, 2.12% on VSS in the project's check; sign-off 2.15% at 190.9 mW, 167.3 mW of it the macros' Liberty power, where the specification assumes 49 mW (estimate) | 1.2 record run, sign-off `ir`, `power`, `make check-ir-eco` | met |
| SLVT share | 25% of cells | 6.6%, below release 1.1's 6.7% | 1.2 record run, Vt-mix check against release 1.1 | met |
| cell count | about 48,000 | 52,646 synthesized with `NUM_WCE` 2 (52,276 at 1.1); 66,046 placed without taps and fill (sign-off), 69,402 in the hold-cell report, 2,624 hold cells in five classes | 1.2 record run, sign-off `size`, `placement`, `make report-hold-cells-eco` | about 4,600 over the plan's estimate, see `runs/num_wce_and_outline.rst` |
| west cut at global route (review finding R10) | 75% of the tracks, each layer's worst column from the west edge through lane 1 | M2 85.3%, M4 89.2%, M6 91.0%, as at 1.1 | 1.2 record run, `make check-west-cut-eco` | missed, see `runs/routing.rst` |
| ECO size | cells added at most 612, removed 162, moved and resized 0, nets rerouted 2,300 (bounds derived in `signoff/rockfish_pce_eco.toml`) | 424 added, 45 removed, 0 moved, 0 resized, 826 nets rerouted; ports, pins, pin order, outline, clock tree and placement frozen but for the 177 listed cells | 1.2 record run, sign-off `frozen`, `goals` | met |
| ECO against release 1.1 | setup +34.9 ps, hold +1.0 ps, drop 2.161%, SLVT share | setup +34.7 ps, hold +1.1 ps, drop 2.151%, SLVT 6.6% | 1.2 record run, sign-off `goals`, Vt-mix check | setup missed by 0.21 ps, the rest met |
| sign-off | SIGNOFF PASS | release 1.1 rebuilt: SIGNOFF PASS; ECO: SIGNOFF OPEN, 29 passed, 1 open | 1.2 record run, `runs/signoff.rst` | release 1.1 met; release 1.2 not signed off |

The design is one flat level, so flat timing across a hierarchy does not apply. Still open, each in `signoff/pending` with its figure and cause:

- The ECO spends 0.21 ps of setup at SS on release 1.1's own worst path, whose cells, wires and clock it did not touch: the port budgets count from the register nearest the mean clock arrival, and the 118 added registers moved that mean 0.68 ps later. Two other ways of clocking them moved it further (`runs/functional_eco.rst`). The release run of the ECO configuration therefore failed on this goal alone.
- The ECO's 118 added registers are plain flops on no scan chain.
- The west cut misses 75% on every horizontal layer, at 1.1 and 1.2. With no signal routed, the worst columns already read 43% to 61%, and placement carries about 3,050 wires across x = 80 um where the R and W buses need about 1,220 (`runs/routing.rst`). The design review's fix (B3) moves the W skid entries into the lanes in the next revision.
- Four targets of release 1.1 (`runs/closure.rst`): mean insertion at SS of 318.8 ps at sign-off against 300 (319.7 ps at 1.2), setup at SS and hold at FF below release 1.0.1, and 2,324 hold cells on input ports when the port buffers made delay cells are counted, against half of 3,358.
- Mutant 97 (lane 0's reset register) survives. Its proof with the equivalence checker from reset ended undecided, so it is not proved (`doc/verification.rst`).

## Building

The project needs the machine's EDA tools (listed with their versions and roles in `tools/README.rst`), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, the ECO copy's bench and mutants, synthesis, floorplan and placement, equivalence of the placed netlist, early sign-off of the placed DEF, and the floorplan, pin, scan and Vt-mix checks |
| `make place` | synthesis to detailed placement in `build/flow` |
| `make signoff` | `make signoff-release`, the whole flow of release 1.1 to GDS with the sign-off command and every project check, then `make signoff-eco`, the functional ECO on that database with its own sign-off configuration and the project checks on its layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Recorded and released runs are made in a clone with the locked folder beside it, so that the `lock` check passes |
| `make eco-src`, `make eco-layout` | the patched copy of the design in `build/eco/src`, and the ECO's database in `build/eco` |
| `make eco-bench-release-rtl` | the ECO's bench on the release 1.1 RTL, which must fail on wave slots alone |
| `make check-counters` | the ECC counters driven past 65,535 events on the ECO's RTL in the team's simulator, outside sign-off's bench set |
| `make prove-mutant-97` | mutant 97 against the release RTL from reset with the equivalence checker, after a control mutant that must fail |
| `make views` | after `make signoff`, the hand-off views of the ECO's final layout in `build/views`, on its sign-off run's parasitics (below) |
| `make check-budgets` | after `make views`, holds the port budget table of `doc/integration.rst` to the hand-off SDCs, and checks that one delay edited by 1 ps fails it |
| `make bench-sim` | every bench run in the team's simulator |
| `make image` | the placed picture in `runs/` |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes.

## Hand-off views

`make views`, after `make signoff`, writes into `build/views`: the GDS, the scan-inserted final netlist, sign-off's SPEF of each corner, the abstract LEF with the pin table's pins, Liberty at SS, TT and FF for functional mode and for scan shift, the scan chain definition, and a self-contained SDC for each mode and corner. Every view and report rests on the ECO's database and on the parasitics of its sign-off run in `build/signoff/eco`. Its `reports/` folder holds the timing of each mode and corner, sign-off's slack, drop per rail and power beside the views' own figures (`signoff.txt`, with copies of sign-off's reports), the cause of input hold at FF, and the checks of the LEF against the final DEF and the pin table and of the SDC in a fresh session. Figures that rest on the SRAM macros' typical-only views are estimates, and each report says so in its first lines. `doc/integration.rst` is written for the top-level team, and `runs/handoff.rst` holds the checksums of the views of the release.

## Releases

| release | commit | how it was built | result |
|---|---|---|---|
| 1.0 | 7696956 (the layout of 692809c and its sign-off record) | fresh clone, empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/rockfish_pce.toml --release`, and `make views` | SIGNOFF PASS with every project check passing, but `lock` not applicable, since no locked folder stood beside the clone (review finding A1); the release run passed (29 checks, the record compared on 16 figures); every view built (`runs/handoff.rst`) |
| 1.0.1 | d61b010 (the layout of 645098a, its record 8c1d0a1) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/rockfish_pce.toml --release`, `make views` and `make check-budgets` | SIGNOFF PASS with `lock` passing and every project check passing but the west cut; the release run passed (30 checks, the record compared on 16 figures); every view built on sign-off's parasitics (`runs/handoff.rst`) |
| 1.1 | e059529 (the layout of 1ea11ec, its record b4a40b0) | as for 1.0.1 | SIGNOFF PASS with `lock` passing and every project check passing but the west cut; the release run passed (30 checks, the record compared on 16 figures, the open rows being the project's own); every view built on sign-off's parasitics (`runs/handoff.rst`) |
| 1.2 | f39f341 (the ECO layout of 8fde42c on the 1.1 database, its record and views at f39f341) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record` (release 1.1, then the ECO), then `signoff run signoff/rockfish_pce_eco.toml --release`, `make views` and `make check-budgets` | release 1.1 again SIGNOFF PASS; the ECO SIGNOFF OPEN (29 passed, the setup goal open by 0.21 ps); every project check on the ECO's layout passed but the west cut and the scan check (the added registers on no chain); the release run failed as expected on that goal alone (SIGNOFF FAIL, 30 checks passed, the record compared on 16 figures); every view built on the ECO's sign-off parasitics and `make check-budgets` passed once the budget table was rewritten from them (`runs/handoff.rst`) |

| figure, sign-off | 1.0.1 | 1.1 | 1.2 |
|---|---|---|---|
| mean clock insertion at SS | 377.7 ps | 318.8 ps | 319.7 ps |
| port registers from the mean, SS | 18.3 ps | 42.3 ps | 42.6 ps |
| clock skew, clock slew at TT | not recorded | 66.4 ps, 36.1 ps | 94.2 ps, 46.7 ps |
| setup at SS / hold at FF | +41.9 / +6.3 ps | +34.9 / +1.0 ps | +34.7 / +1.1 ps |
| hold cells, all classes (input-port inserted, port-buffer delay cells) | 5,805 (1,874, 1,484) | 2,615 (606, 1,718) | 2,624 (606, 1,718) |
| placed cells, standard-cell area | 72,539, 11,470 um2 | 69,023, 11,264 um2 | 69,402, 11,327 um2 |
| clock power at TT, workload activity | 5.51 mW | 7.36 mW | 7.45 mW |

Open at 1.0: the surviving control mutant, the untested cases of `doc/verification.rst`, and input-port hold cells that fell by only 12% (`runs/closure.rst`). Release 1.0.1 corrects the hand-off (constraints as signed off, macro checks derated, budgets as checked, views on sign-off's parasitics, one figure set) and measures the west cut over the whole west end, where it is open.

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, banks, pins, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map, reset and where requests meet
- `doc/integration.rst`: integration notes for the top level
- `doc/design_review.rst`: the reviews of the plan, of the first signed-off layout, of release 1.0 and of releases 1.0.1 and 1.1 as hand-offs, and the runs that cover each finding
- `eco/`: the RTL, model and bench patches of release 1.2, applied to a copy of the design by `make eco-src`
- `doc/verification.rst`: what the bench, coverage, mutants and the project's checks measured, and what stays untested
- `tb/README.rst`: the testbench, its runs and its checks
- `runs/`: the run table and the record of each run that decided something, `runs/functional_eco.rst` for release 1.2
