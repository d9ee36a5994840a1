Integration notes
=================

Rockfish-PCE is one flat hard block of 368 x 93.2 um in ASAP7, clocked at 1.067 GHz (937 ps) in functional mode and 100 MHz in scan shift. It abuts the register file on its north edge and the scratchpad on its south edge, faces the L2 fabric at its west end and the compute unit's scheduler at its east end. What is seen at the ports and registers is in the interface note. These notes give what chip integration needs to place, clock, power and test the block.

The block handed off is release 2.4 (the layout of commit ee40707, record commit e2853d9). It is release 2.3's RTL, synthesized netlist and placement on release 1.2's outline and pins, with a clock tree whose leaves aim at 50 ps of slew and a trunk that is routed before the other nets, which took the clock network from 8.01 to 7.42 mW: its wave context engines take their next save wave once the last burst of a wave is granted, so that a full compute unit saves in at most 3,150 cycles wherever the records' 4 KB boundaries fall (interface note, Throughput and latency). What is seen at the ports is release 2.1's.

For the top level, release 2.4 changes, against release 2.3:

- nothing in the LEF: its abstract is byte for byte that of releases 1.2 to 2.3 (the same pin table, outline, blockages and supply straps);
- the netlist, the GDS, the parasitics and the timing views, which must be taken again;
- the order of the flops in the scan chains, which are stitched again on the new tree's leaves; the lengths and the polarity at ``scan_out`` are unchanged (Scan);
- the resolved port budgets and the clock insertion, about 15 ps earlier at SS, with the port registers up to 37.3 ps from the mean, against 35.1 ps (Clock, Port budgets);
- the power at TT on the workload, 0.5 mW lower, with 0.59 mW less in the clock network (Supply).

The figures below come from release 2.4, built in a fresh clone with the locked limits beside it by ``make signoff`` from an empty build folder, signed off there and handed over by ``make views`` (see the hand-off run record). Timing, parasitics, drop and power are sign-off's own, or the open timer's on sign-off's parasitics where the views need more, and the views' ``reports/signoff.txt`` sets the two side by side. The 22 SRAM macros have typical-only Liberty views, so every figure that rests on them (paths that start or end at a macro, macro power and the figures that include it) is an estimate, and is marked so.

Views
-----

``make views`` builds every view from the final database of ``make signoff`` into ``build/views``. Each Liberty view and each SDC is written in a session of its own, with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content and how it is made
   * - ``rockfish_pce.gds``
     - the signed-off GDS, cells merged from the kit; the macros have no layout and stay empty cells
   * - ``rockfish_pce.v``
     - the scan-inserted final netlist, without fill and tap cells
   * - ``rockfish_pce_SS.spef``, ``_TT``, ``_FF``
     - sign-off's own extraction of the final layout at each corner, copied from the sign-off run
   * - ``rockfish_pce.lef``
     - abstract with the floorplan's pin shapes and places, every layer blocked over the die; checked against the final DEF by ``scripts/check_lef.py``
   * - ``rockfish_pce_func_SS.lib``, ``_TT``, ``_FF``
     - functional mode at each corner, from that corner's hand-off SDC without its driving cells
   * - ``rockfish_pce_shift_SS.lib``, ``_TT``, ``_FF``
     - scan shift at each corner, likewise
   * - ``rockfish_pce_func_SS.sdc`` and the other five
     - the constraints of one mode at one corner, resolved on the final netlist and SPEF (see Port budgets)
   * - ``rockfish_pce.scan``
     - the scan chains, their order of flops and the polarity of every link, read from the final netlist
   * - ``reports/timing_MODE_CORNER.txt``
     - WNS, TNS, the 20 worst setup and hold paths and the clock insertion, from the open timer that sign-off uses, on sign-off's SPEF of that corner; ``reports/router/`` holds the same from the router
   * - ``reports/signoff.txt`` and ``reports/signoff/``
     - sign-off's slack of every mode and corner beside the views' own, its static drop per rail and its power; copies of its timing reports, its report of figures, the drop summary of each rail and the 20 worst points of each
   * - ``reports/port_slack.txt``, ``reports/check_lef.txt``
     - the fresh-session comparison of the SDC and the LEF check
   * - ``SHA256SUMS``
     - checksums of the views

Placement and neighbours
------------------------

- The rf and sp port budgets of 375 ps assume abutment, so no repeater or pipeline stage may be added between the block and the register file or scratchpad.
- Register-file data pins follow the bank order. The register file's and the scratchpad's banks must be placed to match, or the wires cross the strip.
- The AXI4 port's 1,258 pins are on the west edge, on M4 and M6. Commands, the register port, scan and ``rst_n`` are on the east edge.
- The LEF blocks M1 to M9 over the whole die. The top must route nothing over the block on M1 to M7. M8 and M9 carry only the block's own supply straps, which are its power pins, and the top connects to them and routes no signal over them.
- The block needs no halo outside its outline. Its core stands 1.08 um inside the die edge, and its signal pins touch the edge.

Clock
-----

``clk`` is the only clock. It enters at the middle of the east edge, where the top can reach it past the abutting register file and scratchpad, on a pin wide enough for a clock route.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - layer
     - centre (um)
     - size (um)
   * - ``clk``
     - east
     - M6
     - x 367.7, y 46.608
     - 0.288 wide, 0.6 deep

The specification counts the port budgets from the mean clock arrival at the block's registers, midway between the early and the late arrival, and sign-off resolves them against the register nearest that mean (see Port budgets). The top's tree must deliver ``clk`` so that the partners' registers see their edge at that insertion, or the budgets shift by the difference. The insertion below is at the port registers, the 5,531 registers that capture from an input or launch to an output, in functional mode, read by the open timer on sign-off's parasitics in the views' timing reports. The mean over all 17,768 registers is sign-off's.

.. list-table:: Clock insertion in functional mode (ps)
   :header-rows: 1

   * - corner
     - mean, all registers
     - port registers, minimum
     - mean
     - maximum
     - skew
   * - SS
     - 279.9
     - 242.6
     - 273.6
     - 291.1
     - 48.5
   * - TT
     - 224.0
     - 194.3
     - 219.7
     - 233.5
     - 39.2
   * - FF
     - 193.9
     - 168.2
     - 190.9
     - 202.8
     - 34.7

The clock reaches the registers through a trunk from the ``clk`` pin, drawn at 0.160 um on M6 and M7 on three lines just north of the macro band's middle line, three branch buffers and eight main taps, and the registers that capture from inputs hang from port taps about 35 ps earlier at SS (the clock tree record), so the port registers spread over 49 ps at SS, within 37.3 ps of the mean at sign-off. The mean at SS is 279.9 ps, within the 300 ps that the specification plans. The clock gates are SLVT cells.

In scan shift the insertion is the same, since the tree does not change with the mode.

Port budgets
------------

The specification gives each port a maximum delay outside the block and a minimum of 0, counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - maximum delay outside (ps)
     - minimum (ps)
   * - ``rf_*``, ``sp_*``
     - 375
     - 0
   * - ``axi_*``
     - 515
     - 0
   * - ``cmd_*``, ``reg_*``, ``scan_*``, ``rst_n``
     - 470
     - 0
   * - every port in scan shift
     - 2,000
     - 0

Sign-off does not check them against the mean itself. It takes the register whose clock arrival lies nearest the mean as the reference and counts maximum delays from that register's late arrival and minimum delays from its early arrival, which are 48 ps apart at SS because of the 5% derates on the tree. The hand-off SDC of each mode and corner holds exactly these checks, resolved to plain delays against an ideal ``clk`` edge at the block's ``clk`` pin: an input's maximum is the budget plus the late arrival and its minimum the early arrival, and an output's maximum is the budget less the late arrival and its minimum the negated early arrival. Its first lines name the reference register and its arrivals. The tables below are the resolved figures of the release layout, as checked, and ``make check-budgets`` holds them to the hand-off SDCs to 0.05 ps.

.. port budgets: begin
.. Written by scripts/port_budgets.py from the hand-off SDCs of release 2.4 (the layout of commit ee40707 from its record run, record commit e2853d9, views built in the same clone on the record commit); do not edit by hand.

.. csv-table:: Port delays outside the block against ``clk``, as resolved in the hand-off SDCs (ps)
   :header: mode, corner, ports, input max, input min, output max, output min

   func, SS, "rf_*, sp_*", 675.2, 259.5, 74.8, -259.5
   func, SS, "axi_*", 815.2, 259.5, 214.8, -259.5
   func, SS, "cmd_*, reg_*, scan_*, rst_n", 770.2, 259.5, 169.8, -259.5
   func, TT, "rf_*, sp_*", 614.4, 208.4, 135.6, -208.4
   func, TT, "axi_*", 754.4, 208.4, 275.6, -208.4
   func, TT, "cmd_*, reg_*, scan_*, rst_n", 709.4, 208.4, 230.6, -208.4
   func, FF, "rf_*, sp_*", 582.4, 180.4, 167.6, -180.4
   func, FF, "axi_*", 722.4, 180.4, 307.6, -180.4
   func, FF, "cmd_*, reg_*, scan_*, rst_n", 677.4, 180.4, 262.6, -180.4
   shift, SS, "every port", 2300.2, 259.5, 1699.8, -259.5
   shift, TT, "every port", 2239.4, 208.4, 1760.6, -208.4
   shift, FF, "every port", 2207.4, 180.4, 1792.6, -180.4

.. csv-table:: Reference register and clock arrivals (ps)
   :header: mode, corner, mean arrival, reference register, early arrival, late arrival

   func, SS, 279.8, ``g_lane[5].u_lane.u_w_fifo.g_entry[5].data[6]$_DFF_P_/CLK``, 259.5, 300.2
   func, TT, 223.9, ``u_reg.rf_map_owner[219]$_DFFE_PP_/CLK``, 208.4, 239.4
   func, FF, 193.9, ``u_seq.writes_in_flight[6]$_DFF_P_/CLK``, 180.4, 207.4
   shift, SS, 279.8, ``g_lane[5].u_lane.u_w_fifo.g_entry[5].data[6]$_DFF_P_/CLK``, 259.5, 300.2
   shift, TT, 223.9, ``u_reg.rf_map_owner[219]$_DFFE_PP_/CLK``, 208.4, 239.4
   shift, FF, 193.9, ``u_seq.writes_in_flight[6]$_DFF_P_/CLK``, 180.4, 207.4

.. port budgets: end

At the pin, against the ``clk`` edge at the block's ``clk`` pin, the top must meet the following, where the figures are those of the table for the mode and corner:

- An input must settle no later than its maximum after the edge and must not change earlier than its minimum after the edge. The block's own 28 ps setup and 10 ps hold uncertainty are inside these figures.
- An output settles no later than 909 ps (the period less the 28 ps setup uncertainty) less its maximum after the edge, and does not change earlier than 10 ps less its minimum after the edge. The top's path from the pin to its register must fit in the rest of the cycle.

The hand-off SDC is self-contained. It sets propagated clocks and reads in any timer with the netlist, sign-off's SPEF of its corner and the kit's Liberty alone, and in a fresh session it gives the project SDC's port-path slack to 0.005 ps at every mode and corner. Because the figures are resolved at one corner, the SDC of each corner is read with that corner's libraries only.

Supply
------

The block is fed over its M9 and M8 straps, which are its supply pins. The top's grid joins the M9 straps.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - direction
     - width (um)
     - pitch (um)
     - count
     - centres (um)
   * - ``VDD``
     - M9
     - vertical, y 1.071 to 92.079
     - 1.6
     - 21.6
     - 17
     - x 6.28 to 351.88
   * - ``VSS``
     - M9
     - vertical, y 1.071 to 92.079
     - 1.6
     - 21.6
     - 17
     - x 3.08 to 348.68
   * - ``VDD``
     - M8
     - horizontal, x 1.08 to 366.876
     - 1.6
     - 10.8
     - 8
     - y 6.28 to 81.88
   * - ``VSS``
     - M8
     - horizontal, x 1.08 to 366.876
     - 1.6
     - 10.8
     - 9
     - y 3.08 to 89.48

Below them, M7 straps of 0.544 um, M6 of 0.288 um and M5 of 0.216 um run every 5.4 um, and M1 and M2 carry the cell rails.

.. list-table:: Power and static drop at sign-off, TT, 0.7 V (activity from the workload run)
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 23.6 mW, of which the clock network 7.42 mW
   * - macros, their Liberty power and the specification's figures
     - 167.3 mW, estimate
   * - total
     - 190.9 mW, estimate
   * - worst static drop, VDD
     - 13.9 mV, 1.98%, estimate
   * - worst static drop, VSS
     - 14.9 mV, 2.13%, estimate

Sign-off feeds each rail over its 17 M9 straps, as ideal sources, so these figures are the block's own share of the drop, from its M9 pins to the cells. The project's own drop check, with every cell at the timer's default activity, reads 1.95% on VDD and 2.00% on VSS; the row ends in the lane channels beyond the last core strap are fed by strap pairs of their own. The workload's activity is the one the figures above rest on. The budget is 3% of 0.7 V, 21 mV per rail, from the bumps to the cells. The top's grid, from the bumps to the block's M9 straps, may therefore drop at most 7.1 mV on VDD and 6.1 mV on VSS at the block's 191 mW. The macros' share is an estimate, because their views give typical power only.

Reset
-----

``rst_n`` is synchronous and active low, and it resets the interface partners in the same cycle (the fabric port, the register file and the scratchpad), because transactions outstanding when it falls are abandoned on both sides. It must stay low for at least four cycles. The block enters reset on the third rising edge after ``rst_n`` is first seen low and leaves it on the third rising edge after it is first seen high.

.. list-table:: Outputs after ``rst_n`` is first sampled low at edge 0
   :header-rows: 1

   * - interface
     - after edge 0
     - after edges 1 and 2
     - after edge 3, while the internal reset lasts
   * - AXI4 ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``
     - low
     - low
     - low
   * - AXI4 ``axi_bready``, ``axi_rready``
     - not defined
     - not defined
     - low
   * - register file and scratchpad valids and readies
     - not defined
     - not defined
     - low
   * - command and event valids and readies
     - not defined
     - not defined
     - low
   * - ``reg_ack``
     - not defined
     - not defined
     - low

The AXI4 valids follow ``rst_n`` itself, as the interface note states. The partners, being in reset, ignore outputs that are not defined. In the first cycle after the internal reset ends every ready output may be high and every port accepts a transfer.

Scan
----

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched after the clock tree leaf by leaf, with 17,768 scan flops in all: the even chains hold 1,111 flops and the odd ones 1,110. They shift on the rising edge of ``clk`` at 100 MHz while ``scan_en`` is high, and ``scan_en`` reaches every scan flop and the test enable of every clock gate through a buffer tree inside the block.

The scan flop (SDFH) has only an inverted output, so nearly every link inverts. ``rockfish_pce.scan`` lists each chain's flops from ``scan_in`` outwards, the polarity of each flop against the bit shifted in, and which links invert. The chains of 1,111 flops deliver their bits at ``scan_out`` inverted, and the chains of 1,110 deliver them true.

In scan shift every input has 2 ns outside the block, ``scan_en`` included, and every output likewise. The shift SDC leaves ``scan_en`` free, so its tree to every SE pin and clock-gate test enable is timed, and the shift Liberty views have setup and hold arcs on ``scan_en`` and ``scan_in``. Shift paths are bound by hold, which is 4.7 ps at FF at sign-off.

Software
--------

- Before a preempt, software writes BASE and PITCH. The granule maps belong to the allocator and must describe the waves to save.
- Before a resume, software writes the relocation entries of every granule of the records to restore, and the allocator's new placement into the granule maps. The relocation, wave state and barrier tables are not cleared by reset, so every entry that a command will read must be written first.
- Table, BASE and PITCH writes are ignored while a command runs (STATUS bit 0).
- FREE events may arrive while the preempt is still running. A granule is free for the next wave as soon as its FREE event is seen.

Pins
----

Every signal pin of the block has a fixed centre, layer and size, which the register file, the scratchpad and the top can build against. The places follow from the floorplan and the banks' floorplan in the design specification (sections Bank floorplan and Pins), never from the netlist, so every build gives the same LEF pins. ``make`` writes the full table, one row for each of the 4,628 signal pins, to ``build/flow/pins.csv``, and ``scripts/pin_table.py`` generates it. Its columns are ``pin,direction,interface,edge,layer,x_um,y_um,width_um,length_um``, with the pin's centre in um from the die's lower left corner (the die is 368 x 93.2 um). A pin touches its edge, and its length runs into the block.

.. list-table:: Pin sizes
   :header-rows: 1

   * - layer
     - width (um)
     - length (um)
     - used for
   * - M3
     - 0.018
     - 0.038
     - register-file and scratchpad pins
   * - M4
     - 0.024
     - 0.084
     - AXI, command, register port, reset and scan pins
   * - M6
     - 0.032
     - 0.070
     - AXI pins and ``scan_en``
   * - M6
     - 0.288
     - 0.600
     - ``clk``

Register file, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~

Bank ``k`` gets words ``k`` and ``k+8``. Its 256 data pins run west to east through word ``k`` and then word ``k+8``, bit 0 first, and each bit gives its read pin and then its write pin, for example ``rf_rdata_data[0]``, ``rf_wreq_data[0]``, ``rf_rdata_data[1]``. The controls follow the order of the specification's Pins section.

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - pitch (um)
     - first
     - last
   * - bank 0: words 0 and 8
     - M3
     - 0.072
     - ``rf_rdata_data[0]`` at x = 65.817
     - ``rf_wreq_data[575]`` at x = 84.177
   * - bank 1: words 1 and 9
     - M3
     - 0.072
     - 92.817
     - 111.177
   * - bank 2: words 2 and 10
     - M3
     - 0.072
     - 119.817
     - 138.177
   * - bank 3: words 3 and 11
     - M3
     - 0.072
     - 146.817
     - 165.177
   * - controls, 26 pins over lane C
     - M3
     - 0.072
     - ``rf_rreq_valid`` at x = 182.097
     - ``rf_wreq_addr[9]`` at x = 183.897
   * - bank 4: words 4 and 12
     - M3
     - 0.072
     - 200.817
     - 219.177
   * - bank 5: words 5 and 13
     - M3
     - 0.072
     - 227.817
     - 246.177
   * - bank 6: words 6 and 14
     - M3
     - 0.072
     - 254.817
     - 273.177
   * - bank 7: words 7 and 15
     - M3
     - 0.072
     - 281.817
     - ``rf_wreq_data[1023]`` at x = 300.177

Scratchpad, south edge
~~~~~~~~~~~~~~~~~~~~~~

Bank ``k`` gets word ``k``, with 128 data pins in the same order as the register file's (``sp_rdata_data[64k]``, ``sp_wreq_data[64k]``, and so on). Bank ``k`` runs from x = 70.425 + 27 p to 79.569 + 27 p, where p is the lane's place in the lane order (0 to 3 for banks 0 to 3, 5 to 8 for banks 4 to 7).

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - pitch (um)
     - first
     - last
   * - data, 1,024 pins in banks 0 to 7
     - M3
     - 0.072
     - ``sp_rdata_data[0]`` at x = 70.425
     - ``sp_wreq_data[511]`` at x = 295.569
   * - controls, 26 pins over lane C
     - M3
     - 0.072
     - ``sp_rreq_valid`` at x = 182.097
     - ``sp_wreq_addr[9]`` at x = 183.897

AXI4 port, west edge
~~~~~~~~~~~~~~~~~~~~

The 1,258 pins run from north to south in channel order, each channel's fields in the order of the AXI specification with valid and ready last, and each field's bits ascending. Pins alternate between M4 and M6 slots as they come. Consecutive pins are 0.012 to 0.192 um apart in height, 0.072 um on average, and pins on one layer are at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - channel
     - pins
     - layers
     - first
     - last
   * - AW
     - 75
     - M4, M6
     - ``axi_awid[0]`` at y = 92.048
     - ``axi_awready`` at y = 86.672
   * - W
     - 579
     - M4, M6
     - ``axi_wdata[0]`` at y = 86.652
     - ``axi_wready`` at y = 44.892
   * - B
     - 8
     - M4, M6
     - ``axi_bid[0]`` at y = 44.796
     - ``axi_bready`` at y = 44.304
   * - AR
     - 75
     - M4, M6
     - ``axi_arid[0]`` at y = 44.176
     - ``axi_arready`` at y = 38.800
   * - R
     - 521
     - M4, M6
     - ``axi_rid[0]`` at y = 38.748
     - ``axi_rready`` at y = 1.116

East edge
~~~~~~~~~

Pins run from north to south in the order of this table. The register port goes ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, and each command port its valid, ready and data. No M4 pin lies between y = 23.9 and 69.3, where the small macros block M4.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - layer
     - pitch (um)
     - first
     - last
   * - command requests
     - 66
     - M4
     - 0.144
     - ``cmd_req_valid`` at y = 90.636
     - ``cmd_req_data[63]`` at y = 81.276
   * - command responses
     - 66
     - M4
     - 0.144
     - ``cmd_rsp_valid`` at y = 79.980
     - ``cmd_rsp_data[63]`` at y = 70.620
   * - clock
     - 1
     - M6, 0.288 um wide
     -
     - ``clk`` at y = 46.608
     -
   * - scan enable
     - 1
     - M6
     -
     - ``scan_en`` at y = 46.352
     -
   * - reset
     - 1
     - M4
     -
     - ``rst_n`` at y = 21.612
     -
   * - register port
     - 79
     - M4
     - 0.144
     - ``reg_req`` at y = 20.316
     - ``reg_rdata[31]`` at y = 9.084
   * - scan chains, ``scan_in[i]`` then ``scan_out[i]``
     - 32
     - M4
     - 0.144
     - ``scan_in[0]`` at y = 7.788
     - ``scan_out[15]`` at y = 3.324
