Integration notes
=================

Rockfish-PCE is delivered as one hard block with its GDS, LEF, Liberty views per corner, the scan-inserted netlist, SPEF and the SDC of each mode. These notes cover what chip integration needs beyond the interface note.

Placement and neighbours
------------------------

- The block abuts the register file on its north edge and the scratchpad on its south edge. The rf and sp port budgets of 375 ps assume abutment, so no repeater or pipeline stage may be added between them.
- Register-file data pins follow the bank order: the pins of words ``k`` and ``k+8`` sit over lane ``k``, and lanes run 0, 1, 2, 3, C, 4, 5, 6, 7 from west to east. Scratchpad data pins follow the same order. The register file's banks must be placed to match, or the wires cross the strip.
- The AXI4 port faces the fabric at the west end. Its 1,257 pins are on M4 and M6.
- Commands, the register port, scan and ``rst_n`` are on the east edge. ``clk`` enters at the centre of the south edge.
- Signals use M1 to M7. M8 and M9 carry the block's supply straps, which are its power pins. The top must not route signals over the block on M8 or M9.

Clock and reset
---------------

- One clock, ``clk``, at 937 ps in functional mode and 10 ns in scan shift. The port budgets count from the mean clock arrival at the block's port registers, so the top's tree must deliver ``clk`` with the latency given in the block's Liberty views.
- ``rst_n`` is synchronous and active low. It must reach the block and the interface partners (fabric port, register file, scratchpad) in the same cycle, because transactions outstanding when it falls are abandoned on both sides, as AXI4 requires of ARESETn. Hold it low for at least four cycles.

Scan
----

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by location after placement. ``scan_en`` is buffered inside the block. The chains end on ordinary scan flops, and clock gates take ``scan_en`` on their test-enable pin. Chain lengths and the inversion of each chain are given with the netlist.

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
     - ``rf_rdata_data[0]`` at x = 60.417
     - ``rf_wreq_data[575]`` at x = 78.777
   * - bank 1: words 1 and 9
     - M3
     - 0.072
     - 87.417
     - 105.777
   * - bank 2: words 2 and 10
     - M3
     - 0.072
     - 114.417
     - 132.777
   * - bank 3: words 3 and 11
     - M3
     - 0.072
     - 141.417
     - 159.777
   * - controls, 26 pins over lane C
     - M3
     - 0.072
     - ``rf_rreq_valid`` at x = 176.697
     - ``rf_wreq_addr[9]`` at x = 178.497
   * - bank 4: words 4 and 12
     - M3
     - 0.072
     - 195.417
     - 213.777
   * - bank 5: words 5 and 13
     - M3
     - 0.072
     - 222.417
     - 240.777
   * - bank 6: words 6 and 14
     - M3
     - 0.072
     - 249.417
     - 267.777
   * - bank 7: words 7 and 15
     - M3
     - 0.072
     - 276.417
     - ``rf_wreq_data[1023]`` at x = 294.777

Scratchpad, south edge
~~~~~~~~~~~~~~~~~~~~~~

Bank ``k`` gets word ``k``, with 128 data pins in the same order as the register file's (``sp_rdata_data[64k]``, ``sp_wreq_data[64k]``, and so on). Bank ``k`` runs from x = 65.025 + 27 p to 74.169 + 27 p, where p is the lane's place in the lane order (0 to 3 for banks 0 to 3, 5 to 8 for banks 4 to 7).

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
     - ``sp_rdata_data[0]`` at x = 65.025
     - ``sp_wreq_data[511]`` at x = 290.169
   * - controls, 26 pins over lane C
     - M3
     - 0.072
     - ``sp_rreq_valid`` at x = 176.697
     - ``sp_wreq_addr[9]`` at x = 178.497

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
