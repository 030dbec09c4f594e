==================================================
C3: skew per clock domain, and u_egress2's slice 2
==================================================

The requirements and the specification's budget table give 100 ps of skew
per clock domain. The skew check judged only clocks named clk_core,
clk_div2 and clk_div4, and each clock apart, so clk_fh, its ingress entry
clock and hclk had no figure, and the egress entries (``clk_div2_gate_entries``)
were held apart from the rest of clk_div2. From commit bfbfeea the check
maps every clock of the constraints to one of five domains, counts
insertion from the domain's own port and takes the spread of late register
arrivals over all registers of a domain:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - domain
     - port
     - clocks
   * - clk_core
     - clk_core
     - clk_core, clk_core_gated, clk_core_gated_ch0 to _ch3,
       clk_core_gate_entries (shift mode only)
   * - clk_div2
     - clk_core
     - clk_div2, clk_div2_ch0 to _ch3, clk_div2_gate_entries
   * - clk_div4
     - clk_core
     - clk_div4, clk_div4_ch0 to _ch3
   * - clk_fh
     - clk_fh
     - clk_fh, clk_fh_gate_entries
   * - hclk
     - hclk
     - hclk

Two bad inputs were added that the old rule passes (it read 73.0 ps on
both) and the new one fails: a clk_fh register 150 ps after the latest
clk_fh register (158.4 ps of clk_fh skew), and every egress entry register
150 ps early (172.0 ps of clk_div2 skew).

Present layout
==============

The flat functional sessions of the v15 build (main at dfe6039, the same
flow and RTL as release 1.4), final netlists and extracted parasitics of
both levels, read with ``make check-clock-skew`` and four threads:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - domain
     - skew SS (ps)
     - skew FF (ps)
     - insertion SS (ps)
     - insertion FF (ps)
   * - clk_core
     - 30.3
     - 42.2
     - 578.2
     - 386.1
   * - clk_div2
     - **102.5**
     - 52.7
     - 660.0
     - 400.2
   * - clk_div4
     - 32.3
     - 47.2
     - 578.1
     - 382.2
   * - clk_fh
     - 52.3
     - 6.9
     - 342.6
     - 209.1
   * - hclk
     - 5.1
     - 3.2
     - 101.9
     - 61.7

clk_div2 misses at the slow corner, from ``u_ch3/scan_end_5`` at 557.6 ps
to ``u_egress2/u_fifo/entries[1].word[84]`` at 660.0 ps. The latest 120
registers of the domain are slice 2 (words 60 to 89) of each of
``u_egress2``'s four entries, at 648 to 660 ps, 35 ps after any other
slice. The placer split each of these slices into two groups 80 um apart
(x 518 to 544 and 623 to 625 um), and the gate, moved to their centroid,
stands between them. No other slice is wider than 56 um. clk_fh passes,
but its ingress entries arrive about 40 ps after its other registers at the slow
corner and with them at the fast one.

Change
======

The tree stage's slice gathering, present since run C2 but off
(``slice_span`` 1000), is set to 80 um. Exactly the four split slices
qualify, and the 13 western registers of each move to the group by the
data ports. At 40 um, run C2 moved 41 slices and crowded M6 under the trunk.

The top's tree stage was run from the v15 build's
``3_4_detail_place.odb`` with and without the change, two threads each.
The run without it reproduced the v15 stage exactly (same area report).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - tree stage, top only
     - slice_span 1000
     - slice_span 80
   * - egress entries, flow's report, SS (ps)
     - 545.3 to 609.9 (64.6)
     - 544.9 to 573.4 (28.5)
   * - egress entries, flow's report, FF (ps)
     - 318.7 to 361.1 (42.4)
     - 318.5 to 337.6 (19.1)
   * - top clk_div2 domain, late arrivals, SS (ps)
     - 610.4 to 680.6 (70.2)
     - 599.2 to 641.8 (42.6)
   * - top clk_div2 domain, late arrivals, FF (ps)
     - 361.2 to 409.0 (47.7)
     - 356.8 to 386.3 (29.4)
   * - worst slack, setup / hold (ps)
     - +70.6 / +10.0
     - +60.1 / +9.9
   * - hold buffers
     - 1,377
     - 1,136
   * - ``egr2_data`` read path, worst slack to 528 ps (ps)
     - +70.6
     - +66.0

The eastern clk_div2 branch also came out 14 ps earlier (548.2 against
562.4 ps, one delay cell fewer within the 8 ps tolerance), so the top's
clk_div2 registers start earlier. A flat check at the tree stage does not
show the final domain, since the partition pins' drivers are sized only in
the ECO stage (there the partitions' clk_div2 read 623 to 675 ps, against
557 to 581 ps routed).

What was not run
================

Nothing after the tree stage was run with the change: no routing, ECO or
sign-off. On the routed v15 arrivals, taking out slice 2's 35 ps leaves
the next entries at about 626 ps, which would put clk_div2 near 68 ps, but
that is an estimate until the top is rebuilt and the check reads it.
