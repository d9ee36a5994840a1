Hand-off views
==============

``make views -j 4 THREADS=4`` built the hand-off views of the layout of commit 3fef1cc, from a build folder seeded with that layout's final database, and took about three minutes. No flow stage ran. The record will be renewed at release, when the views are built from the released layout.

The first seed offered for this run was an older build, whose floorplan stamp holds the hashes of ``flow/macros.tcl`` and ``flow/pins.tcl`` from before 3fef1cc (its ``clk`` pin is 48 nm wide). Make would have rerun the whole flow on it, so we seeded from the rebuild of 3fef1cc in a fresh clone instead, whose stamps all match this checkout and whose ``clk`` pin is 24 nm wide. The GDS target is also out of date in a fresh checkout, because ``flow/gds.py`` is newer than the seeded GDS. The merge ran once and wrote a GDS with another checksum (the merge is not byte-reproducible), so we put back the signed-off GDS and touched it.

Views
-----

.. code-block:: text

   1d0f49cc691985795b1e360227b2e4dfc60f8cf1df478bd22a65158a074b5f52  rockfish_pce.gds
   5f86bbcddef086ff99b1f680c81b1398de118e542e3e5f9b49d4b0a1c4b95bc0  rockfish_pce.lef
   03d49dbbc2c1fe4ad4ed878db43b4b6cd8a3b08ed3f9b0c9e01a7003aad17fd6  rockfish_pce.v
   b9540a2d60869763b5f1eec98bfae3e90b90f2b4c8fd97385c839bd8a5b25015  rockfish_pce.spef
   c09f9e5a3b5febe5c0b3172a5bfaf3a64108cbd149c1c0db5a1bb8f7ed429181  rockfish_pce.scan
   eaec1a8e28088775b19f58383c0abd124c5818249e3f3f811671fd6cd962c22c  rockfish_pce_func_SS.lib
   e2f795606a8352eab567d615095bb455eb23b1468ca5423fdd1d68abd3c580b0  rockfish_pce_func_SS.sdc
   49847695061cdc4be9d5abe9d94bd96448f4f4dc331be9ba99ac97bb3ce6d6e0  rockfish_pce_func_TT.lib
   1b78e7c6592fc89c00dfd73adcb846759b0192e1f229318994a802dda5cce1fe  rockfish_pce_func_TT.sdc
   4aebd1232b25a0325a2cc8561365c0024c0b1297468df4be6b22a433f6a0e46f  rockfish_pce_func_FF.lib
   27a91ad83fc774a1e20e19a1f98dde3de0bc91d13c75d0a827c8e1defb8e9c8e  rockfish_pce_func_FF.sdc
   9317703b246265579d915c18621a70b70896ad855f4e06bc8f34b71279dd492c  rockfish_pce_shift_SS.lib
   f544439e6104c23d37e633dfbecd090dc79e0d2b27acf25b300a3bf5e674e8d8  rockfish_pce_shift_SS.sdc
   9c21e8b26e16be757d192fa9d43d0cd61f1c7d9acf28f3fbdae57f9b80ee4ff2  rockfish_pce_shift_TT.lib
   87270c7906cb888b552ec0dabc04849a4a06839b3a7500dd2de03ec45aee3ac6  rockfish_pce_shift_TT.sdc
   04f7f44b1ed646353df2d769a8516e6c3e3d1a6178064f244ffcbba3ea4d637a  rockfish_pce_shift_FF.lib
   91336aa5e26cc32e98afa914c26b7584a0b0de0071b1ba9669c59f14cda26a9d  rockfish_pce_shift_FF.sdc

Each Liberty view holds its own corner. The clock-to-output of ``axi_wvalid`` at the smallest load reads 491.8 ps at SS, 360.5 at TT and 285.1 at FF.

The SDC
-------

The first hand-off SDC sourced the machine's sign-off helper and needed ``::clock_tree_built``, so a top-level session read ``-clock clk`` and every budget moved by the clock insertion. The hand-off SDC is now written per mode and corner from a session that reads the final netlist and SPEF first and then the project SDC, as sign-off reads them. Every port delay that counts from a reference register is resolved to a plain delay against ``clk``:

.. code-block:: text

   # Port delays count from the mean clock arrival at the registers, 286.68 ps at this corner, which they hold
   # as the early and late arrival at the register nearest that mean:
   #   u_axi.g_wfifo[2].entry[231]$_DFF_P_/CLK  early 265.08 ps  late 308.29 ps
   set_input_delay 265.0823 -clock [get_clocks {clk}] -min -add_delay [get_ports {axi_arready}]
   set_input_delay 823.2871 -clock [get_clocks {clk}] -max -add_delay [get_ports {axi_arready}]

The reference pin stays out of the SDC because the timers read it differently. The open timer that sign-off uses takes the reference register's late arrival on a maximum delay and its early arrival on a minimum one. The router takes an output's reference at the capture side, early with pessimism removal, which put ``axi_wdata[344]`` 30 ps apart between the two. With the project SDC, the router read -9.7 ps at SS (``rf_wreq_ready`` to a restore macro's ``raddr_in[2]``), where it reads +22.5 ps with the resolved SDC and the open timer reads +22.7 ps with either. In plain numbers both timers read the budgets alike.

A fresh session of the open timer, with only the netlist, SPEF, Liberty and the hand-off SDC, gave the project SDC's slack on the five worst paths of every interface, 60 paths per mode and corner (``reports/port_slack.txt``):

.. code-block:: text

   mode   cor interface  check     project      fresh     router  endpoint
   func   SS  axi_in     setup      26.346     26.346     26.440  u_axi.u_gate_w_port.u_icg/ENA
   func   SS  axi_out    setup      35.591     35.591     35.449  axi_wdata[344]
   func   SS  east_in    setup      69.316     69.316     57.315  u_cmd.cmd_rsp_data[19]$_DFFE_PP_/D
   func   SS  rf_sp_in   hold        9.911      9.911      9.968  g_lane[4].u_lane.sp_read_q[59]$_DFF_P_/D
   func   TT  axi_out    setup     152.577    152.577    152.559  axi_wdata[344]
   func   FF  rf_sp_in   hold        7.205      7.205      7.091  g_lane[0].u_lane.sp_read_q[10]$_DFF_P_/D
   shift  SS  axi_in     hold       42.037     42.037     31.171  u_axi.axi_wvalid$_DFFE_PP_/D
   port slack: PASS, tolerance 0.005 ps

.. list-table:: Largest difference of the fresh session from the project SDC, over 60 port paths
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - 0.0002 ps
     - 0.0001 ps
     - 0.0001 ps
   * - shift
     - 0.0000 ps
     - 0.0010 ps
     - 0.0001 ps

The shift differences round a 10 ns clock's figures in single-precision floats. The router column is not judged. Its largest difference on a shared endpoint is 12.1 ps, on ``cmd_rsp_ready`` through an OA332x1, whose arc the router reads 11.5 ps slower than the open timer. In shift mode the router also finds other worst endpoints, because it clocks the registers behind clock gates.

The reference register is the one nearest the mean on the flow's SPEF. Sign-off extracts its own parasitics and picked other registers (``g_lane[7].u_lane.station_q[25]`` at SS), so its budgets can differ from these by a fraction of a picosecond.

Timing
------

.. list-table:: Extracted timing of the views (ps), open timer, no failing endpoint
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - port-register skew
   * - func
     - SS
     - 7.22
     - 9.91
     - 59.9
   * - func
     - TT
     - 120.09
     - 9.48
     - 51.2
   * - func
     - FF
     - 175.18
     - 5.61
     - 45.9
   * - shift
     - SS
     - 7456.67
     - 12.64
     - 34.1
   * - shift
     - TT
     - 7581.22
     - 9.48
     - 27.8
   * - shift
     - FF
     - 7645.78
     - 6.20
     - 23.3

TNS is 0 everywhere. Sign-off read +20.6 ps of setup at SS on its own extraction, where the flow's SPEF gives +7.2 ps on the same path (``e4_syndrome[0]`` to ``rs_single_q``).

.. code-block:: text

   Clock insertion, midway between early and late arrival (ps)
     mean over 17601 registers (the port budgets' reference)   286.74
     port registers (4813)  minimum  266.89  mean  295.34  maximum  326.74
     port-register skew   59.85  (farthest from the mean  40.00)

The open timer passes no clock edge through a clock gate whose test enable is held at 1, so its shift reports clock only 5,958 registers and leave 11,643 out, and the shift SDC's mean counts 277.8 ps at SS against 286.7 ps in functional mode. The router's shift reports clock all 17,601 and read 2.11 ps of hold at SS (``u_stg.rreq_valid[0]``), 7.41 at TT and 4.09 at FF.

Scan views
----------

The shift SDC of this checkout holds ``scan_en`` at 1. Its shift Liberty views, like the functional ones, have setup and hold arcs on ``scan_in`` and none on ``scan_en``. We wrote the SS shift view once more from a copy of the shift SDC without the case analysis, which is the shift SDC on main: ``scan_en`` then has setup and hold arcs, and the mean counts all registers (286.68 ps at SS). The views need no change for it.

.. code-block:: text

   chain  scan_in      scan_out      length  inverting_links  scan_out_polarity
   0      scan_in[0]   scan_out[0]   1100    1099             +
   9      scan_in[9]   scan_out[9]   1101    1100             -

Power and drop
--------------

.. code-block:: text

   power (mW)                  internal  switching   leakage     total
   cells                                                         97.06
   macros, typical views         115.00       0.00     2.840    118.00  not used
   macros, as analysed                                           48.94  estimate
   total, as analysed                                           146.00  estimate

   rail  current (mA)  worst drop (mV)  share of supply
   VDD          208.6            10.74            1.53%
   VSS          208.6            11.40            1.63%

The drop analysis is the project's drop check, run into the views folder. The worst instances lie near the middle of the strip's height (y 40 to 49 um), over lanes 5 to 7 on VDD and from lane 0 to the east block on VSS.

LEF check
---------

``scripts/check_lef.py`` passed on the abstract against the final DEF: 368 x 93.2 um, 4,630 pins with 4,679 shapes. Its pin-table path was tried on tables made from today's DEF:

.. list-table::
   :header-rows: 1

   * - table
     - result
   * - all 4,628 signal pins
     - PASS
   * - 8 rows
     - FAIL, 4,620 signal pins not in the table (the 8 rows agree)
   * - 8 rows, one moved, one on another layer, one with its direction turned
     - FAIL, the three rows named
   * - a header of two columns
     - FAIL, the header named
   * - the pin table that main's generator writes
     - read without fault, FAIL on 4,628 rows, because main's floorplan moves every pin

``signoff run signoff/rockfish_pce.toml --only faults --out build/signoff/faults -j 4`` passed 6 of 6 faults in 14 s. For ``lef_pin_moved`` the check passed on the clean copy and failed on the damaged one:

.. code-block:: text

   cmd_req_data[0]: shapes [('M4', 367.916, 19.632, 368.0, 19.656)] in the LEF, [('M4', 367.916, 19.584, 368.0, 19.608)] in the DEF
   check_lef: FAIL, 1 mismatches

Not checked
-----------

- The views were not read by a top-level flow, and the Liberty views were not compared with flat timing.
- The GDS is the signed-off one. The views' GDS was not streamed again or compared by layout.
- The power figures use the timer's default activity. Sign-off's workload activity was not read here.
- The flow's stages read the project SDC in the router, whose reading of reference pins differs from sign-off's (above), so the flow repairs against port figures that are not sign-off's. The flow stages were not changed here.
