Region guides and channel blockages
===================================

The first placement packed logic into the channel between the two bank
columns and filled the band between the reference and twiddle SRAMs, and the
butterflies sat in the band rather than east of their groups. The placer had
soft blockages only at the 60 x 60 um corners of each SRAM.

The floorplan stage now puts a soft blockage over every channel between two
SRAMs, and region guides east of each bank group for its butterfly and its
crossbar gates, which are found by their neighbours in the netlist:

::

   floorplan: soft blockages over 8 channels between SRAMs
   floorplan: region bank_group_0 (1552, 371) to (2035, 1335) holds 5041 cells, 356 of them crossbar gates
   floorplan: region bank_group_1 (1552, 1935) to (2035, 2899) holds 5016 cells, 309 of them crossbar gates
   floorplan: region clock_switch (1975, 1585) to (2035, 1645) holds 23 cells

A first try with partial blockages (at most 30% of cells) failed the
placement check, because the taps in the channels then lie under a blockage.

.. list-table:: Placement, flow constraints, slow corner
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - -0.11 ns
     - +0.45 ns
   * - Total negative slack
     - -0.21 ns
     - 0
   * - Densest channel between SRAMs (routed)
     - not measured
     - 3.2% of cells
   * - Global placement
     - 16 s
     - 9 s

.. image:: placed_before.png

.. image:: placed.png
