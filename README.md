# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Routed layout](runs/rockfish_pce_eco_route.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge, and `clk` enters at the middle of the east edge.

## Targets and results

The handed-off release is 1.2 (release commit 8274471), and every figure in the table below comes from its record run at that commit. The sources on `main` are the next revision, 2.0, in progress: release 1.2's functional change (ERROR events of causes 5 and 6 name the wave whose staging line failed) is folded into `rtl/`, `model/` and `tb/`, and `main` builds that one design with the ordinary flow. Release 2.0 has no signed-off layout yet.

Release 1.2 is a functional ECO on the routed database of release 1.1 (the layout of commit 1ea11ec). Its RTL, model and bench changes were patches applied to a copy of the design, and the ECO was a stage on the 1.1 database (`runs/functional_eco.rst`); both are at the release commit. In one fresh clone beside the locked folder, with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` on commit b7a3e63 rebuilt release 1.1 and gave it **SIGNOFF PASS** (29 checks passed, `lock` among them) with the recorded figures unchanged. In the same clone, brought to commit 3eaf298 (no input of the release's flow changed), `make signoff-eco SIGNOFF_FLAGS=--record` gave the ECO **SIGNOFF PASS**: 30 checks passed, `lock`, `goals` and `faults` among them, and every project check on its layout passed but the listed west cut. The ECO's figures are recorded in `runs/signoff.csv` (commit 8274471). In the same clone, `signoff run signoff/rockfish_pce_eco.toml --release` passed on the clean checkout of commit 8274471 (31 checks, the record compared on 16 figures), and `make views` and `make check-budgets` passed on the ECO's views. A second, wholly fresh clone of commit 9e6d6f8 with an empty build folder then ran `make signoff SIGNOFF_FLAGS=--record` from the start: release 1.1 and the ECO both gave SIGNOFF PASS, every project check passed but the west cut, and the record and pictures came out byte for byte as committed (`runs/signoff.rst`). Release 1.2 is signed off (SIGNOFF PASS); the project's west-cut check stays missed, as at 1.0.1 and 1.1, and is listed below. Timing and power figures that touch the SRAM macros are estimates, because their views are typical only.

| target | limit | result, release 1.2 | from | state |
|---|---|---|---|---|
| functional clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | setup slack +42.2 ps (estimate), 99,375 endpoints timed; macro setup and hold requirements derated 10% | 1.2 record run, sign-off `slack` | met |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +2.2 ps at FF, +20.6 ps at SS | 1.2 record run, sign-off `slack` | met |
| scan shift at 100 MHz, full scan, clock gating | 10 ns | `scan_en` timed: setup +6.20 ns, hold +2.4 ps at FF; 18,199 flops, the ECO's 118 added registers among them, shift correctly through 16 chains of 1,130 to 1,174 | 1.2 record run, sign-off `slack`, `make check-scan` on the ECO netlist | met |
| port budgets, port-register window | 375, 515 and 470 ps; 46.9 ps | constraints pass; port registers within 42.8 ps of the mean at SS; resolved budgets in `doc/integration.rst` | 1.2 record run, sign-off `sdc`, `clocks`; `make check-budgets` | met |
| full-CU save time | 3,150 cycles | 3,133 | 1.2 record run, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | 1.2 record run, bench `test=workload` | met |
| starting utilization | 46% | 46.7% of the scan netlist and macros | floorplan check of release 1.1 | met (within the check's 1 point) |
| outline | 34,298 um2 | 368 x 93.2 um, 34,297.6 um2, unchanged by the ECO | 1.2 record run, sign-off `goals`, `frozen` | met, frozen with the RTL |
| routing layers | signals M1 to M7, supply M8 and M9 | no signal wire on M8 or M9; 0 router violations, DRC and LVS clean | 1.2 record run, sign-off `routing`, `drc`, `lvs`, `make check-route` on the ECO | met |
| static IR drop | 3% per rail | 2.14% on VDD, 2.12% on VSS in the project's check; sign-off 2.15% at 191.0 mW, 167.3 mW of it the macros' Liberty power, where the specification assumes 49 mW (estimate) | 1.2 record run, sign-off `ir`, `power`, `make check-ir-eco` | met |
| SLVT share | 25% of cells | 6.63%, below release 1.1's 6.675% | 1.2 record run, Vt-mix check against release 1.1 | met |
| cell count | about 48,000 | 52,646 synthesized with `NUM_WCE` 2 (52,276 at 1.1); 66,083 placed without taps and fill (sign-off), 69,439 in the hold-cell report, 2,658 hold cells in five classes | 1.2 record run, sign-off `size`, `placement`, `make report-hold-cells-eco` | about 4,600 over the plan's estimate, see `runs/num_wce_and_outline.rst` |
| west cut at global route (review finding R10) | 75% of the tracks, each layer's worst column from the west edge through lane 1 | M2 85.3%, M4 89.2%, M6 91.0%, as at 1.1 | 1.2 record run, `make check-west-cut-eco` | missed, see `runs/routing.rst` |
| ECO size | cells added at most 612, removed 162, moved 0, resized 1, nets rerouted 2,300 (bounds derived in `signoff/rockfish_pce_eco.toml`) | 461 added, 45 removed, 0 moved, 1 resized in threshold in place, 947 nets rerouted; ports, pins, pin order, outline, clock tree and placement frozen but for the 177 listed cells | 1.2 record run, sign-off `frozen`, `goals` | met |
| ECO against release 1.1 | setup +34.9 ps, hold +1.0 ps, drop 2.161%, SLVT share | setup +42.2 ps, hold +2.2 ps, drop 2.151%, SLVT 6.63% | 1.2 record run, sign-off `goals`, Vt-mix check | met |
| sign-off | SIGNOFF PASS | release 1.1 rebuilt: SIGNOFF PASS; ECO: SIGNOFF PASS, 30 passed | 1.2 record run, `runs/signoff.rst` | met |

The design is one flat level, so flat timing across a hierarchy does not apply. Still open, each in `signoff/pending` with its figure and cause:

- The west cut misses 75% on every horizontal layer, at 1.1 and 1.2. With no signal routed, the worst columns already read 43% to 61%, and placement carries about 3,050 wires across x = 80 um where the R and W buses need about 1,220 (`runs/routing.rst`). The design review's fix (B3) moves the W skid entries into the lanes in the next revision.
- Four targets of release 1.1 (`runs/closure.rst`): mean insertion at SS of 318.8 ps at sign-off against 300 (319.1 ps at 1.2), setup at SS and hold at FF below release 1.0.1, and 2,324 hold cells on input ports when the port buffers made delay cells are counted, against half of 3,358.
- Mutant 97 (lane 0's reset register) survives. Its proof with the equivalence checker from reset ended undecided, so it is not proved (`doc/verification.rst`).

## Building

The project needs the machine's EDA tools (listed with their versions and roles in `tools/README.rst`), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, the reset check, the ERR_INJECT bench, synthesis, floorplan and placement, equivalence of the placed netlist, early sign-off of the placed DEF, and the floorplan, pin, scan and Vt-mix checks |
| `make place` | synthesis to detailed placement in `build/flow` |
| `make signoff` | the whole flow to GDS, the sign-off command and every project check on the final layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Recorded and released runs are made in a clone with the locked folder beside it, so that the `lock` check passes |
| `make check-counters` | the ECC counters driven past 65,535 events in the team's simulator, outside sign-off's bench set |
| `make check-err-inject` | ERR_INJECT writes that replace an armed flip, meet its take, follow each other back to back or disarm, through the ports in the team's simulator, with the model replaying what the bench logged; outside sign-off's bench set |
| `make prove-mutant-97` | mutant 97 against the release RTL from reset with the equivalence checker, after a control mutant that must fail |
| `make views` | after `make signoff`, the hand-off views of the final layout in `build/views`, on its sign-off run's parasitics (below) |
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

| figure, sign-off | 1.0.1 | 1.1 | 1.2 |
|---|---|---|---|
| mean clock insertion at SS | 377.7 ps | 318.8 ps | 319.1 ps |
| port registers from the mean, SS | 18.3 ps | 42.3 ps | 42.8 ps |
| clock skew, clock slew at TT | not recorded | 66.4 ps, 36.1 ps | 66.6 ps, 36.3 ps |
| setup at SS / hold at FF | +41.9 / +6.3 ps | +34.9 / +1.0 ps | +42.2 / +2.2 ps |
| hold cells, all classes (input-port inserted, port-buffer delay cells) | 5,805 (1,874, 1,484) | 2,615 (606, 1,718) | 2,658 (614, 1,718) |
| placed cells, standard-cell area | 72,539, 11,470 um2 | 69,023, 11,264 um2 | 69,439, 11,339 um2 |
| clock power at TT, workload activity | 5.51 mW | 7.36 mW | 7.50 mW |

Open at 1.0: the surviving control mutant, the untested cases of `doc/verification.rst`, and input-port hold cells that fell by only 12% (`runs/closure.rst`). Release 1.0.1 corrects the hand-off (constraints as signed off, macro checks derated, budgets as checked, views on sign-off's parasitics, one figure set) and measures the west cut over the whole west end, where it is open.

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, banks, pins, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map, reset and where requests meet
- `doc/integration.rst`: integration notes for the top level
- `doc/design_review.rst`: the reviews of the plan, of the first signed-off layout, of release 1.0 and of releases 1.0.1 and 1.1 as hand-offs, and the runs that cover each finding
- `doc/verification.rst`: what the bench, coverage, mutants and the project's checks measured, and what stays untested
- `tb/README.rst`: the testbench, its runs and its checks
- `runs/`: the run table and the record of each run that decided something, `runs/functional_eco.rst` for release 1.2's ECO
