# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Routed layout](runs/rockfish_pce_route.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge, and `clk` enters at the middle of the east edge.

## Targets and results

The layout of commit 151f284, rebuilt by `make signoff` from a fresh clone with an empty build folder, gave **SIGNOFF PASS** on the locked outline (368 x 93.2 um), and `runs/signoff.csv` holds its figures (`runs/signoff.rst`, `runs/closure.rst`). Every project check passed on it except the west cut, the project's own congestion guard, which stands open in `signoff/pending`. Timing and power figures that touch the SRAM macros are estimates, because their views are typical only.

| target | limit | result | from | state |
|---|---|---|---|---|
| functional clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | setup slack +22.7 ps (estimate), 98,689 endpoints timed | 151f284, sign-off `slack` | met |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +7.4 ps at FF, +15.9 ps at SS | 151f284, sign-off `slack` | met |
| scan shift at 100 MHz, full scan, clock gating | 10 ns | `scan_en` timed: setup +7.12 ns, hold +7.4 ps; 16 chains of 1,130 to 1,131 flops shift correctly | 151f284, sign-off `slack`, `make check-scan` | met |
| port budgets, port-register window | 375, 515 and 470 ps; 46.9 ps | constraints pass; port registers within 24.6 ps of the mean | 151f284, sign-off `sdc`, `clocks` | met |
| full-CU save time | 3,150 cycles | 3,133 | 151f284, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | 151f284, bench `test=workload` | met |
| starting utilization | 46% | 46.7% of the scan netlist and macros; 51.0% with taps, tree, repair and hold cells | 151f284, floorplan check, sign-off `placement` | met (within the check's 1 point) |
| outline | 34,298 um2 | 368 x 93.2 um, 34,297.6 um2 | 151f284, sign-off `goals` | met, frozen with the RTL |
| routing layers | signals M1 to M7, supply M8 and M9 | no signal wire on M8 or M9; 0 router violations, DRC and LVS clean | 151f284, sign-off `routing`, `drc`, `lvs` | met |
| static IR drop | 3% per rail | 2.15% at 189.1 mW, 167.3 mW of it the macros' Liberty power, where the specification assumes 49 mW (estimate) | 151f284, sign-off `ir`, `power` | met |
| SLVT share | 25% of cells | 6.6% of 69,495 | 151f284, Vt-mix check | met |
| cell count | about 48,000 | 52,290 synthesized with `NUM_WCE` 2; 69,495 placed with taps, tree, repair and hold cells | 151f284, sign-off `size`, `placement` | about 4,300 over the plan's estimate, see `runs/num_wce_and_outline.rst` |
| west cut at global route (review finding R10) | 75% of the tracks | 78.4% | 151f284, `make check-west-cut` | open, `runs/closure.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | 151f284, `runs/signoff.rst` | met |

The design is one flat level, so flat timing across a hierarchy does not apply. Open: the west cut (78.4% of the tracks at the first staging macro, after the W output buffer added after the RTL freeze grew the west block; three attempts to hold the AXI port logic west failed or moved the crowding, and detailed routing is clean), the surviving control mutant (lane 0's reset register, unobservable at the ports, `doc/verification.rst`), and the untested cases that `doc/verification.rst` lists.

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

RELEASES

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, banks, pins, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map, reset and where requests meet
- `doc/integration.rst`: integration notes for the top level
- `doc/design_review.rst`: the reviews of the plan and of the first signed-off layout, and the runs that cover each finding
- `doc/verification.rst`: what the bench, coverage, mutants and the project's checks measured, and what stays untested
- `tb/README.rst`: the testbench, its runs and its checks
- `runs/`: the run table and the record of each run that decided something
