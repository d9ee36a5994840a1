# Rockfish-PCE

Rockfish-PCE is the preemption context checkpoint engine of one GPU compute unit. When a safety-critical frame preempts the compute unit, it streams each selected wave's registers, scratchpad range and wave and barrier state to memory over a 512-bit AXI4 port, skips unallocated granules and frees each granule once its writes are acknowledged. On resume it reads a saved context back and writes each granule to the place its relocation entry names. The block is one flat ASAP7 level at 1.067 GHz (937 ps), with 22 SRAM macros: nine save and nine restore staging macros, one per 64-bit word lane and one for the check bytes, two relocation tables and the wave and barrier state tables.

![Placed layout](runs/rockfish_pce_place.png)

The strip runs west to east: the AXI manager, lanes 0 to 3, the check lane, lanes 4 to 7, and the engine control with the four small macros. The register file abuts the north edge and the scratchpad the south edge.

## Targets and results

The design is **not signed off**. Figures marked as estimates rest on the SRAMs' typical-only timing views.

| target | limit | result | from | state |
|---|---|---|---|---|
| clock, functional mode, SS 0.63 V 100 C, 5% OCV | 937 ps | WNS +4.2 ps after placement, ideal clock (estimate) | f5354a1, `runs/num_wce_and_outline.rst` | open: not yet routed or signed off |
| scan shift | 10 ns, 16 chains | 16 chains of 1,100 to 1,101 flops | f5354a1, floorplan check | open: shift timing not yet run |
| hold at SS and FF | 10 ps uncertainty | not yet timed | | open |
| full-CU save time | 3,150 cycles | 3,133 | a6e2435, bench `test=workload` | met |
| restore latency | 8 cycles | 6 | a6e2435, bench `test=workload` | met |
| starting utilization | 46% | 46.0% of the scan netlist and macros, die 368 x 93.2 um | f5354a1, floorplan check | met, outline not yet frozen |
| SLVT share | 25% of cells | 7.5% | f5354a1, Vt-mix check | met at placement |
| routing layers | signals M1 to M7, supply M8 and M9 | set in the flow | | open: not yet routed |
| static IR drop | 3% per rail | not yet measured | | open |
| cell count | about 48,000 | 51,978 with `NUM_WCE` 2 | a6e2435, `runs/num_wce_and_outline.rst` | about 4,000 over the plan |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass | | open |

The design is one flat level, so flat timing across a hierarchy does not apply.

## Building

The project needs the machine's EDA tools (listed with their versions and roles in `tools/README.rst`), the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, synthesis, floorplan and placement, equivalence of the placed netlist, early sign-off of the placed DEF, and the floorplan, scan and Vt-mix checks |
| `make place` | synthesis to detailed placement in `build/flow` |
| `make image` | the placed picture in `runs/` |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF with the pin order, Liberty at SS, TT and FF, the final netlist, its SPEF and the SDC of each mode |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes.

## Documents

- `doc/spec.rst`: the design specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, encodings, register map and where requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review of the plan and the runs that cover each finding
- `runs/`: the run table and the record of each run that decided something
