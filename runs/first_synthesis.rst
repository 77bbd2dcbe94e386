First synthesis and the tracker depth
=====================================

The complete RTL was synthesized flat at the slow corner (SS, 0.63 V, 100 C) against the flow's
constraints at 709 ps, with every Vt offered, registers kept by name and polarity, flops without a
scan twin barred and the SRAMs taken as black boxes from their Liberty views. The same run was made
at four tracker depths to find the slope.

.. list-table::
   :header-rows: 1

   * - TRACKER_DEPTH
     - cells
     - registers
     - inverters
     - area incl. SRAMs (um2)
     - estimated slack at 709 ps
   * - 16
     - 111,525
     - 24,343
     - 25,772
     - 21,946
     - -95 ps
   * - 12
     - 102,042
     - 22,167
     - --
     - 20,601
     - +4 ps
   * - 8
     - 89,743
     - 19,846
     - --
     - 18,932
     - 0 ps
   * - 6
     - 83,348
     - 18,726
     - 20,457
     - 18,101
     - +2 ps

Each tracker entry per vault costs about 2,700 cells (2,370 to 3,080 between the depths run), of
which 16 vaults x 35 bits are registers. Every register also brings an inverter, because the kit's
flops have only an inverted output, so registers and their inverters are half of the cells.

At the planned depth of 16 the block is 36% above the planned 82,000 cells. Depth 6, the bottom of
the accepted range, gives 83,348 and comes nearest. The SRAMs are 6,461 um2 of the area, so the
standard cells are 11,640 um2 at depth 6 and 15,485 um2 at depth 16.

The worst estimated path at depth 16 runs from a tracker entry's valid bit to another vault's entry
(owed count), through the allocation logic, and misses by 95 ps. At depth 6 the worst path is the
request data alignment into ``req_data``.

Not run: placement at these depths; the slack figures are synthesis estimates with ideal clocks.
