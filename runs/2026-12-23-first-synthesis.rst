First synthesis and the deskew depth
====================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) from the RTL
of commit 89759b2 plus the datapath units then in the working tree. The
partition was synthesized flat once for each candidate ``DESKEW_DEPTH``, from
a scratch copy with the default changed; the committed RTL was not edited.
Area is standard cells before scan, and the die figure scales the partitions
to 62% starting utilization on the planned row of four.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - cell area (um2)
     - with 4 SRAMs (um2)
     - of 1,280 x 1,150 um
     - die at 62%
   * - 4
     - 17,918
     - 4,974
     - 368,820
     - 652,219
     - 44.3%
     - 5.04 mm2
   * - 8
     - 21,566
     - 6,366
     - 463,026
     - 746,425
     - 50.7%
     - 5.70 mm2
   * - 12
     - 25,490
     - 7,758
     - 559,618
     - 843,018
     - 57.3%
     - 6.38 mm2
   * - 14
     - 26,830
     - 8,334
     - 598,297
     - 881,697
     - 59.9%
     - 6.65 mm2
   * - 16
     - 27,546
     - 8,910
     - 630,396
     - 913,795
     - 62.1%
     - 6.87 mm2
   * - 18
     - 31,086
     - 9,726
     - 695,367
     - 978,767
     - 66.5%
     - 7.33 mm2
   * - 20
     - 31,809
     - 10,302
     - 729,291
     - 1,012,690
     - 68.8%
     - 7.56 mm2

Depth 18 comes nearest the planned 30,000 cells, but its outline at 62%
would be 7.33 mm2, over the 7.0 mm2 limit. The outline wins, so we keep the
planned depth of 16: 27,546 cells and 6.87 mm2. The layout's partition core
(1,279.2 x 1,152.9 um) holds the cells and SRAMs at 62.0%.

The top's own logic came to 12,049 cells (3,013 registers, 230,719 um2 of
cells and 49,489 um2 of SRAM), below the 16,000 planned. Its region is sized
by the buses that cross the south band, not by its logic.

Paths that synthesis found long were fixed in the RTL in commit 44a1945:
the repair-map decode across the forwarded crossing (20 levels), the top's
CRC update (17 levels, -1.19 ns before sizing), unregistered ``cfg_*``
inputs and the pass-map write data. The header vote (25 levels, -0.26 ns
before sizing) was left to the datapath's own rework.
