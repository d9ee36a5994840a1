# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Routed layout](runs/rockfish_pce_route.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge, and `clk` enters at the middle of the east edge.

## Targets and results

Release 1.1 is the layout of commit 1ea11ec, with a designed clock trunk and hold recovery on the routed database. `make signoff SIGNOFF_FLAGS=--record`, run on a fresh clone beside the locked folder with an empty build folder, gave **SIGNOFF PASS** with the `lock` check passing on the locked outline (368 x 93.2 um), and recorded `runs/signoff.csv` in commit b4a40b0 (`runs/signoff.rst`, `runs/closure.rst`, `runs/clock_tree.rst`). Every project check passed but the west cut. Timing and power figures that touch the SRAM macros are estimates, because their views are typical only.

| target | limit | result | from | state |
|---|---|---|---|---|
| functional clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | setup slack +34.9 ps (estimate), 98,785 endpoints timed; macro setup and hold requirements derated 10% | 1.1 record run, sign-off `slack` | met |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +1.0 ps at FF, +20.7 ps at SS | 1.1 record run, sign-off `slack` | met |
| scan shift at 100 MHz, full scan, clock gating | 10 ns | `scan_en` timed: setup +6.20 ns, hold +1.0 ps at FF; 16 chains of 1,130 to 1,131 flops shift correctly | 1.1 record run, sign-off `slack`, `make check-scan` | met |
| port budgets, port-register window | 375, 515 and 470 ps; 46.9 ps | constraints pass; port registers within 42.3 ps of the mean at SS; resolved budgets in `doc/integration.rst` | 1.1 record run, sign-off `sdc`, `clocks`; `make check-budgets` | met |
| full-CU save time | 3,150 cycles | 3,133 | 1.1 record run, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | 1.1 record run, bench `test=workload` | met |
| starting utilization | 46% | 46.7% of the scan netlist and macros | floorplan check | met (within the check's 1 point) |
| outline | 34,298 um2 | 368 x 93.2 um, 34,297.6 um2 | 1.1 record run, sign-off `goals` | met, frozen with the RTL |
| routing layers | signals M1 to M7, supply M8 and M9 | no signal wire on M8 or M9; 0 router violations, DRC and LVS clean | 1.1 record run, sign-off `routing`, `drc`, `lvs`, `make check-route` | met |
| static IR drop | 3% per rail | 2.00% on VDD, 2.15% on VSS at 190.7 mW, 167.3 mW of it the macros' Liberty power, where the specification assumes 49 mW (estimate) | 1.1 record run, sign-off `ir`, `power` | met |
| SLVT share | 25% of cells | 6.7% | 1.1 record run, Vt-mix check | met |
| cell count | about 48,000 | 52,276 synthesized with `NUM_WCE` 2; 69,023 placed with taps, tree, repair and 2,615 hold cells in five classes | 1.1 record run, sign-off `size`, `make report-hold-cells` | about 4,300 over the plan's estimate, see `runs/num_wce_and_outline.rst` |
| west cut at global route (review finding R10) | 75% of the tracks, each layer's worst column from the west edge through lane 1 | M2 85.3%, M4 89.2%, M6 91.0% | 1.1 record run, `make check-west-cut` | missed, see `runs/routing.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed with `lock`, 5 not applicable | 1.1 record run, `runs/signoff.rst` | met |

The design is one flat level, so flat timing across a hierarchy does not apply. Still open, each in `signoff/pending` with its figure and cause:

- The west cut misses 75% on every horizontal layer. With no signal routed, the worst columns already read 43% to 61% (the router's reserve, the supply straps and via stacks), and placement carries about 3,050 wires across x = 80 um where the R and W buses need about 1,220 (`runs/routing.rst`).
- Four targets of release 1.1 (`runs/closure.rst`): mean insertion at SS of 318.8 ps at sign-off against 300, setup at SS 7.0 ps and hold at FF 5.3 ps below release 1.0.1 where 5 are allowed, and 2,324 hold cells on input ports when the port buffers made delay cells are counted, against half of 3,358.
- The surviving control mutant (lane 0's reset register, which no port can observe) and the untested cases that `doc/verification.rst` lists, counter saturation among them.
- Error events of causes 5 and 6 name wave slot 0 (review finding A10), for a functional ECO after release 1.1.

## Building

The project needs the machine's EDA tools (listed with their versions and roles in `tools/README.rst`), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, synthesis, floorplan and placement, equivalence of the placed netlist, early sign-off of the placed DEF, and the floorplan, pin, scan and Vt-mix checks |
| `make place` | synthesis to detailed placement in `build/flow` |
| `make signoff` | the whole flow to GDS, the sign-off command and every project check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Recorded and released runs are made in a clone with the locked folder beside it, so that the `lock` check passes |
| `make views` | after `make signoff`, the hand-off views of the final layout in `build/views`, on sign-off's parasitics (below) |
| `make check-budgets` | after `make views`, holds the port budget table of `doc/integration.rst` to the hand-off SDCs, and checks that one delay edited by 1 ps fails it |
| `make bench-sim` | every bench run in the team's simulator |
| `make image` | the placed picture in `runs/` |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes.

## Hand-off views

`make views`, after `make signoff`, writes into `build/views`: the GDS, the scan-inserted final netlist, sign-off's SPEF of each corner, the abstract LEF with the pin table's pins, Liberty at SS, TT and FF for functional mode and for scan shift, the scan chain definition, and a self-contained SDC for each mode and corner. Every view and report rests on the parasitics of the sign-off run in `build/signoff/full`. Its `reports/` folder holds the timing of each mode and corner, sign-off's slack, drop per rail and power beside the views' own figures (`signoff.txt`, with copies of sign-off's reports), the cause of input hold at FF, and the checks of the LEF against the final DEF and the pin table and of the SDC in a fresh session. Figures that rest on the SRAM macros' typical-only views are estimates, and each report says so in its first lines. `doc/integration.rst` is written for the top-level team, and `runs/handoff.rst` holds the checksums of the views of the release.

## Releases

| release | commit | how it was built | result |
|---|---|---|---|
| 1.0 | 7696956 (the layout of 692809c and its sign-off record) | fresh clone, empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/rockfish_pce.toml --release`, and `make views` | SIGNOFF PASS with every project check passing, but `lock` not applicable, since no locked folder stood beside the clone (review finding A1); the release run passed (29 checks, the record compared on 16 figures); every view built (`runs/handoff.rst`) |
| 1.0.1 | d61b010 (the layout of 645098a, its record 8c1d0a1) | fresh clone beside the locked folder, empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/rockfish_pce.toml --release`, `make views` and `make check-budgets` | SIGNOFF PASS with `lock` passing and every project check passing but the west cut; the release run passed (30 checks, the record compared on 16 figures); every view built on sign-off's parasitics (`runs/handoff.rst`) |
| 1.1 | e059529 (the layout of 1ea11ec, its record b4a40b0) | as for 1.0.1 | SIGNOFF PASS with `lock` passing and every project check passing but the west cut; the release run passed (30 checks, the record compared on 16 figures, the open rows being the project's own); every view built on sign-off's parasitics (`runs/handoff.rst`) |

| figure, sign-off | 1.0.1 | 1.1 |
|---|---|---|
| mean clock insertion at SS | 377.7 ps | 318.8 ps |
| port registers from the mean, SS | 18.3 ps | 42.3 ps |
| setup at SS / hold at FF | +41.9 / +6.3 ps | +34.9 / +1.0 ps |
| hold cells, all classes (input-port inserted, port-buffer delay cells) | 5,805 (1,874, 1,484) | 2,615 (606, 1,718) |
| placed cells, standard-cell area | 72,539, 11,470 um2 | 69,023, 11,264 um2 |
| clock power at TT, workload activity | 5.51 mW | 7.36 mW |

Open at 1.0: the surviving control mutant, the untested cases of `doc/verification.rst`, and input-port hold cells that fell by only 12% (`runs/closure.rst`). Release 1.0.1 corrects the hand-off (constraints as signed off, macro checks derated, budgets as checked, views on sign-off's parasitics, one figure set) and measures the west cut over the whole west end, where it is open.

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, banks, pins, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map, reset and where requests meet
- `doc/integration.rst`: integration notes for the top level
- `doc/design_review.rst`: the reviews of the plan, of the first signed-off layout and of release 1.0 as a hand-off, and the runs that cover each finding
- `doc/verification.rst`: what the bench, coverage, mutants and the project's checks measured, and what stays untested
- `tb/README.rst`: the testbench, its runs and its checks
- `runs/`: the run table and the record of each run that decided something
