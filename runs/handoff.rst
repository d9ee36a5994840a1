Hand-off views
==============

``make views -j 4 THREADS=4`` built the hand-off views of the layout of commit 692809c, in the fresh clone where ``make signoff`` had built and signed off that layout, and took about ten minutes beside the sign-off run. No flow stage ran again.

Views
-----

.. code-block:: text

   d403076d70c231de90f8f85f5d2b1c737f819b1b8c50b228d2319f499bf9e1c1  rockfish_pce.gds
   da2d2e165782fb71d7dd995c7c100b882d56cc0b440d20cbf50df30282ee7d15  rockfish_pce.lef
   a088a8f8b8ac96c6f12229fddf21364a32bac1ce297c1e59e4c1a91dc0f36eb2  rockfish_pce.v
   24355c256c2118c9a16fc5aac861e2eff4759ba44ad9a74ca1167aaf16dbcf26  rockfish_pce.spef
   fa3479820e44ddc6dd857088d09dcbfba0540e612923be3ec17d70a34f2237f7  rockfish_pce.scan
   4ef150667e10f4f4e43e1872325381d65461a6721aa4eeacdbd2d6034750807b  rockfish_pce_func_SS.lib
   017723f95d985ad0201d2db75bbb0c1f915498b8bff09dc7a5f043874c791511  rockfish_pce_func_SS.sdc
   202aebf21c93566e4e6e7ea603d6616c301a5ba0006b989f6b29d6e9e2856ce0  rockfish_pce_func_TT.lib
   2892523f664f220f092167bf6b83a00681966b7c8a27db4fc775cd63dde6dd26  rockfish_pce_func_TT.sdc
   1264a14ee3de9438da40c43ec95fd99f7ec7725d680825d8d9942a7cc92c7864  rockfish_pce_func_FF.lib
   0e0a4a999c350fc8c6147578ecd23da74261b93a1a91f194399acac1534695fa  rockfish_pce_func_FF.sdc
   fe7e9314a80ebd57d79c50c18e2378ad0f89d3d304444045831fbc77ebcaeaa6  rockfish_pce_shift_SS.lib
   cc7dd78a3b0f4734d632c1593b3d6647688acaef9b8954ea7834737c2df8ae02  rockfish_pce_shift_SS.sdc
   fa293cf5157f56da9d44d38af85205b7683eb622c3ef674a52c6a9a3601544d9  rockfish_pce_shift_TT.lib
   16c418fa07d77d5f9c102c26241b034eb5b2fb1b6abb29559c9e9ac89ccc6d5c  rockfish_pce_shift_TT.sdc
   ac40dbb696af5e3f290dd5d180dae36dec79ce631f919b1ef99cfb88d67831cc  rockfish_pce_shift_FF.lib
   eef64f3bd44c13a058cb5d5a724dff7a15375a376a58a0852ff745a9fc89fccb  rockfish_pce_shift_FF.sdc

Each Liberty view holds one mode at one corner and was written in a session of its own, from that corner's hand-off SDC without its driving cells. The shift views carry setup and hold arcs on ``scan_en`` as well as on ``scan_in``, because the shift SDC now leaves ``scan_en`` free.

The SDC
-------

The first hand-off SDC sourced the sign-off command's SDC procedures (at_mean_arrival) and needed tool state, so a top-level session read ``-clock clk`` and every budget moved by the clock insertion. The hand-off SDC is now written per mode and corner from a session that reads the final netlist and SPEF first and then the project SDC, as sign-off reads them. Every port delay that counts from the reference register is resolved to a plain delay against ``clk``, with the register's late arrival added on maximum delays and its early arrival on minimum ones:

.. code-block:: text

   # Port delays count from the mean clock arrival at the registers, 382.43 ps at this corner, which they hold
   # as the early and late arrival at the register nearest that mean:
   #   g_wce[0].u_wce.free_granule[3][1]$_DFFE_PP_/CLK  early 356.52 ps  late 408.34 ps
   set_input_delay 356.5160 -clock [get_clocks {clk}] -min -add_delay [get_ports {axi_arready}]
   set_input_delay 923.3390 -clock [get_clocks {clk}] -max -add_delay [get_ports {axi_arready}]

The reference pin stays out of the SDC because the timers read it differently: the open timer that sign-off uses takes the register's late arrival on a maximum delay and its early arrival on a minimum one, while the router takes an output's reference at the capture side. In plain numbers every timer reads the budgets alike. A fresh session of the open timer, with only the netlist, SPEF, Liberty and the hand-off SDC, gave the project SDC's slack on the five worst paths of every interface at each mode and corner (``reports/port_slack.txt``):

.. code-block:: text

   mode   cor interface  check     project      fresh     router  endpoint
   func   SS  axi_in     hold       27.649     27.649     27.684  u_axi.rd_beat_data[200]$_DFF_P_/D
   func   SS  axi_in     setup      44.589     44.589     41.157  u_axi.axi_arvalid$_SDFF_PP0_/D
   func   SS  axi_out    setup      51.467     51.467     51.498  axi_araddr[22]
   func   FF  east_in    hold        9.464      9.464      9.442  u_reg.t1_sel[1]$_DFF_P_/SI
   largest router difference on a shared endpoint: 16.987 ps
   port slack: PASS, tolerance 0.005 ps

The router column is not judged, because the router's delay calculation differs from the open timer's on some arcs.

Timing
------

.. list-table:: Extracted timing of the views (ps), open timer on the flow's extraction, no failing endpoint
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - port-register skew
   * - func
     - SS
     - 26.33
     - 25.49
     - 41.9
   * - func
     - TT
     - 144.43
     - 16.29
     - 27.6
   * - func
     - FF
     - 191.64
     - 8.10
     - 23.0
   * - shift
     - SS
     - 7094.42
     - 25.49
     - 42.0
   * - shift
     - TT
     - 7341.26
     - 16.29
     - 27.7
   * - shift
     - FF
     - 7476.50
     - 8.10
     - 23.0

TNS is 0 everywhere. Eight of the 20 worst setup paths at SS end at a macro pin and are estimates. Sign-off extracts its own parasitics and reads its own figures (``signoff.rst``).

Power and drop
--------------

.. code-block:: text

   power (mW)                  internal  switching   leakage     total
   cells                                                        103.31
   macros, typical views         115.00       0.00     2.840    118.00  not used
   macros, as analysed                                           48.69  estimate
   total, as analysed                                           152.00  estimate

   rail  current (mA)  worst drop (mV)  share of supply
   VDD          217.1            13.06            1.87%
   VSS          217.1            13.29            1.90%

The worst instances lie in the middle of the strip's height, over lane C and lane 7.

LEF check and scan chains
-------------------------

``scripts/check_lef.py`` passed on the abstract against the final DEF and the pin table: 368 x 93.2 um, 4,630 pins with 4,679 shapes, 4,628 rows of the table. The fault ``lef_pin_moved`` damages a copy of the LEF and the check then fails, which sign-off's ``faults`` check ran. ``rockfish_pce.scan`` lists 16 chains of 18,081 flops (chain 0 with 1,131, the others 1,130), each flop's polarity and each link's inversions.

Not checked
-----------

- The views were not read by a top-level flow, and the Liberty views were not compared with flat timing.
- The power figures of the views use the timer's default activity. Sign-off's workload activity gave 189 mW.
- The flow's stages read the project SDC in the router, whose reading of reference pins differs from sign-off's, so the flow repairs against port figures that are not sign-off's.
