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
