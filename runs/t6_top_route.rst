=============================
T6: top from placement to GDS
=============================

The top's second pass to GDS (the first, T5, had no bump straps and missed
clk_fh by 538 ps on ``rst_n`` to ``egr*_last``, which the reset bound now
covers), with the M8 and M9 bump mesh and the partition's chain end
registers, from the working tree after commit dd77297 (build
``/var/cache/quince-dlenc/pd``, 8 threads). This is the layout that S3 judged.

The die is 626.8 x 215.2 um, and the cells, partitions and SRAMs fill 72% of
the core. Detailed routing ended with 0 violations. Global routing had 14,532
gcell edges over the adjusted capacity, all with free tracks, around the spine
and the rings.

.. list-table:: Extracted timing (ps)
   :header-rows: 1

   * - clock
     - setup slow WNS / TNS
     - setup fast
     - hold slow
     - hold fast
   * - clk_core
     - -150.1 / -4,201.8 (75 ends)
     - +103.8
     - +45.6
     - +14.3
   * - clk_core_gated
     - +125.4
     - +428.8
     - +147.9
     - +64.9
   * - clk_div2
     - -185.5 / -3,447.0 (106 ends)
     - +165.5
     - +55.2
     - +11.7
   * - clk_div4
     - +98.5
     - +398.3
     - +58.1
     - +21.4
   * - clk_fh
     - -81.0 / -975.4 (42 ends)
     - +175.3
     - +32.8
     - +13.4
   * - hclk
     - +46.1
     - +374.8
     - +36.8
     - +12.9

Clock insertion after extraction (slow) is 726 ps on clk_core, 916 ps on the
top's 13 gated registers, 841 ps on clk_div2 (skew 81 ps) and 807 ps on
clk_div4, and partition registers sit about 408 + 325 ps from the top's port.
All are over the specification's 600 and 715 ps. At the tree stage the
estimate had them at 721 to 731 ps, and the long delay chains and trunks grew
by 70 to 190 ps after routing.

The setup misses have three causes:

* ``u_ch*/grid_valid`` into the rings' used-word adders is timed from clk_core
  edges, because the partition's timing model relates every output to
  clk_core. Flat timing launches it from clk_div2, a period later.
* The partition scan ports reach the top's west edge over 300 um.
* The egress read path to ``egr*_data`` on clk_fh.

The first two need a change of approach rather than more repair: the
partition's ports on divided clocks need a model that carries their own
clock (or a top SDC that times those pins by the partition's internal clock
pins), and the scan ports of the far partitions should leave by the north and
south edges.
