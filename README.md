# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Routed layout](runs/rockfish_pce_route.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge.

## Targets and results

The layout of the flow at commit 3fef1cc gave **SIGNOFF PASS** in the sign-off command's full run, and every project check passed on it. `make signoff` from a fresh clone of commit e49bf0b with an empty build folder rebuilt that layout figure for figure, signed it off again and recorded `runs/signoff.csv` (`runs/signoff.rst`). Timing and power figures that touch the SRAM macros are estimates, because their views are typical only.

| target | limit | result | from | state |
|---|---|---|---|---|
| functional clock, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 937 ps | setup slack +20.6 ps (estimate), 78,602 endpoints timed | 3fef1cc, sign-off `slack` | met |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | +3.8 ps at FF | 3fef1cc, sign-off `slack` | met |
| scan shift at 100 MHz, full scan, clock gating | 10 ns | 16 chains of 1,100 to 1,101 flops shift correctly; ICG clock gates with `scan_en` on SE | 3fef1cc, sign-off `slack`, `make check-scan` | met |
| port budgets, port-register window | 375, 515 and 470 ps; 47 ps | constraints pass; port registers within 41.5 ps of the mean | 3fef1cc, sign-off `sdc`, `clocks` | met |
| full-CU save time | 3,150 cycles | 3,133 | 3fef1cc, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | 3fef1cc, bench `test=workload` | met |
| starting utilization | 46% | 46.0% of the scan netlist and macros; 51.6% with taps, tree, repair and hold cells | 3fef1cc, floorplan check, sign-off `placement` | met |
| frozen outline | | 368 x 93.2 um, 34,297.6 um2 | 593f1e0 | frozen with the RTL at ecae174 |
| routing layers | signals M1 to M7, supply M8 and M9 | no signal wire on M8 or M9; 0 router violations, DRC and LVS clean | 3fef1cc, sign-off `routing`, `drc`, `lvs` | met |
| static IR drop | 3% per rail | 2.14% at 189.0 mW, 167 mW of it in the macros (estimate) | 3fef1cc, sign-off `ir`, `power` | met |
| SLVT share | 25% of cells | 3.9% | 3fef1cc, Vt-mix check | met |
| cell count | about 48,000 | 51,883 synthesized with `NUM_WCE` 2; 75,731 placed with taps, tree, repair and hold cells | 3fef1cc, sign-off `size`, `placement` | about 4,000 over the plan's estimate, see `runs/num_wce_and_outline.rst` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable | 3fef1cc, `runs/signoff.rst` | met |

The design is one flat level, so flat timing across a hierarchy does not apply. The hold margin is thin (3.8 ps at FF), and the setup margin rests on the W port clock gate split into four copies (`runs/clock_tree.rst`).

## Building

The project needs the machine's EDA tools (listed with their versions and roles in `tools/README.rst`), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, synthesis, floorplan and placement, equivalence of the placed netlist, early sign-off of the placed DEF, and the floorplan, scan and Vt-mix checks |
| `make place` | synthesis to detailed placement in `build/flow` |
| `make signoff` | the whole flow to GDS, the sign-off command and every project check |
| `make image` | the placed picture in `runs/` |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF with the pin order, Liberty at SS, TT and FF, the final netlist, its SPEF and the SDC of each mode |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes.

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map and where requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review of the plan and the runs that cover each finding
- `doc/verification.rst`: what the bench, coverage, mutants and the project's checks measured, and what stays untested
- `tb/README.rst`: the testbench, its runs and its checks
- `runs/`: the run table and the record of each run that decided something
