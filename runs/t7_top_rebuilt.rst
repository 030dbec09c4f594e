==============================================================
T7 and S6: both levels rebuilt with one clock per entry family
==============================================================

Both levels were rebuilt from commit c8d2549 onwards, in which the FIFO entry
gates share one generated clock per write clock (build
``/var/cache/quince-dlenc/pd``, 8 threads). The partition's timing did not
move (extracted setup at slow +22.5 to +86.6 ps, hold at fast +11.4 to +13.3
ps, insertion 320 to 327 ps).

The top, after extraction and timed by the flow:

.. list-table::
   :header-rows: 1

   * - clock
     - setup slow WNS / TNS (ends)
     - hold slow
   * - clk_core
     - -96.4 / -1,768 (51)
     - met
   * - clk_div2
     - -101.5 / -400 (11)
     - met
   * - clk_fh entries
     - met
     - -8.5 / -344 (117, ``ing_data`` into the entries)
   * - others
     - met
     - met

Setup and hold are met at the fast corner. Insertion at slow is 738 ps on
clk_core, 855 ps on the top's gated registers, 732 ps on clk_div2 (skew 45
ps) and 792 ps on its FIFO entries (skew 97 ps), 734 ps on clk_div4, and
246 ps and 301 ps on clk_fh and its entries. The trunk reaches the four
partition pins and the top's own root within 6 ps of each other at about
205 ps. Delay cells then hold the partition pins at about 408 ps, so that
the partitions' registers match the top's trees.

The sign-off's slack check on this layout (S6, functional mode only):

* setup SS -99.2 ps over 41 endpoints (TNS -1.17 ns), TT +72.3 ps, FF +159.8 ps
* hold SS -5.8 ps over 41 endpoints (``ing_data`` into the ingress entries),
  TT +6.2 ps, FF +3.6 ps

The shift-mode sessions were stopped after 15 minutes, so shift mode and the
electrical rules of the top are not judged. Placement, macros, grid (with
the bump feed points) and routing passed on T6 (S5).

The misses have these causes:

* The partition's timing model relates every output to clk_core. The top
  therefore times ``u_ch*/grid_valid`` into the rings' used-word adders at
  one core period, where the real path has a clk_div2 period. Flat timing
  launches the path correctly. The fix is either a register at the ring's
  input (an RTL change) or flat timing as the judge of those paths. No
  exception was added.
* The scan ports of ``u_ch1`` and ``u_ch3`` reach the top's west edge over
  300 um. On ``scan_in`` the hold padding inside the partition and at the
  top leaves no setup window.
* The egress read path to ``egr*_data``, and the port hold from ``ing_data``.
* The top's divided trees take about 520 ps behind the root tap, where a
  partition takes about 325 ps, and the routed latencies came out 70 to
  190 ps above the tree stage's estimate.

The bumps stand on a 21.6 um checkerboard on new M8 and M9 straps. Whether
that meets the top's 2% IR share is not known until the IR check runs.
