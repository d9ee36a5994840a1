# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Routed layout](runs/rockfish_pce_route.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge, and `clk` enters at the middle of the east edge.

## Targets and results

The layout of commit 692809c, rebuilt by `make signoff` from a fresh clone with an empty build folder, gave **SIGNOFF PASS** on the locked outline (368 x 93.2 um), every project check passed on it, and the run recorded `runs/signoff.csv` in commit 7696956 (`runs/signoff.rst`, `runs/closure.rst`). Timing and power figures that touch the SRAM macros are estimates, because their views are typical only.

| target | limit | result | from | state |
|---|---|---|---|---|
| functional clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | setup slack +35.7 ps (estimate), 98,689 endpoints timed | 692809c, sign-off `slack` | met |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +6.9 ps at FF, +22.2 ps at SS | 692809c, sign-off `slack` | met |
| scan shift at 100 MHz, full scan, clock gating | 10 ns | `scan_en` timed: setup +7.1 ns, hold +6.9 ps; 16 chains of 1,130 to 1,131 flops shift correctly | 692809c, sign-off `slack`, `make check-scan` | met |
| port budgets, port-register window | 375, 515 and 470 ps; 46.9 ps | constraints pass; port registers within 25.4 ps of the mean | 692809c, sign-off `sdc`, `clocks` | met |
| full-CU save time | 3,150 cycles | 3,133 | 692809c, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | 692809c, bench `test=workload` | met |
| starting utilization | 46% | 46.7% of the scan netlist and macros; 51.3% with taps, tree, repair and hold cells | 692809c, floorplan check, sign-off `placement` | met (within the check's 1 point) |
| outline | 34,298 um2 | 368 x 93.2 um, 34,297.6 um2 | 692809c, sign-off `goals` | met, frozen with the RTL |
| routing layers | signals M1 to M7, supply M8 and M9 | no signal wire on M8 or M9; 0 router violations, DRC and LVS clean | 692809c, sign-off `routing`, `drc`, `lvs` | met |
| static IR drop | 3% per rail | 2.15% at 189.4 mW, 167.2 mW of it the macros' Liberty power, where the specification assumes 49 mW (estimate) | 692809c, sign-off `ir`, `power` | met |
| SLVT share | 25% of cells | 5.5% of 70,520 | 692809c, Vt-mix check | met |
| cell count | about 48,000 | 52,290 synthesized with `NUM_WCE` 2; 70,520 placed with taps, tree, repair and 5,165 hold cells | 692809c, sign-off `size`, `placement` | about 4,300 over the plan's estimate, see `runs/num_wce_and_outline.rst` |
| west cut at global route (review finding R10) | 75% of the tracks | 71.1% | 692809c, `make check-west-cut` | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | 692809c, `runs/signoff.rst` | met |

The design is one flat level, so flat timing across a hierarchy does not apply. Still open: the surviving control mutant (lane 0's reset register, which no port can observe, `doc/verification.rst`), the untested cases that `doc/verification.rst` lists (counter saturation among them), and the input-port hold cells, which fell by only 12% because the east-edge clock root put the west lanes' capture registers up to 46 ps after the reference register at FF (`runs/closure.rst`).

## Building

The project needs the machine's EDA tools (listed with their versions and roles in `tools/README.rst`), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, synthesis, floorplan and placement, equivalence of the placed netlist, early sign-off of the placed DEF, and the floorplan, pin, scan and Vt-mix checks |
| `make place` | synthesis to detailed placement in `build/flow` |
| `make signoff` | the whole flow to GDS, the sign-off command and every project check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of the final layout in `build/views` (below) |
| `make bench-sim` | every bench run in the team's simulator |
| `make image` | the placed picture in `runs/` |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes.

## Hand-off views

`make views`, after `make signoff`, writes into `build/views`: the GDS, the scan-inserted final netlist, its SPEF, the abstract LEF with the pin table's pins, Liberty at SS, TT and FF for functional mode and for scan shift, the scan chain definition, and a self-contained SDC for each mode and corner. Its `reports/` folder holds the extracted timing of each mode and corner, the static drop per rail and the power, and the checks of the LEF against the final DEF and the pin table and of the SDC in a fresh session. Figures that rest on the SRAM macros' typical-only views are estimates, and each report says so in its first lines. `doc/integration.rst` is written for the top-level team, and `runs/handoff.rst` holds the checksums of the views of the release.

## Releases

| release | commit | how it was built | result |
|---|---|---|---|
| 1.0 | 7696956 (the layout of 692809c and its sign-off record) | fresh clone, empty build folder: `make signoff SIGNOFF_FLAGS=--record`, then `signoff run signoff/rockfish_pce.toml --release`, and `make views` | SIGNOFF PASS with every project check passing; the release run passed (29 checks, the record compared on 16 figures); every view built (`runs/handoff.rst`) |

Open at 1.0: the surviving control mutant, the untested cases of `doc/verification.rst`, and input-port hold cells that fell by only 12% (`runs/closure.rst`).

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, banks, pins, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map, reset and where requests meet
- `doc/integration.rst`: integration notes for the top level
- `doc/design_review.rst`: the reviews of the plan and of the first signed-off layout, and the runs that cover each finding
- `doc/verification.rst`: what the bench, coverage, mutants and the project's checks measured, and what stays untested
- `tb/README.rst`: the testbench, its runs and its checks
- `runs/`: the run table and the record of each run that decided something
