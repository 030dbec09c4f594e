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
``u_egress2``'s four entries, whose means lie at 648 to 659 ps, 35 ps
after any other slice. The placer split each of these slices into two groups 80 um apart
(x 518 to 544 and 623 to 625 um), and the gate, moved to their centroid,
stands between them. No other slice is wider than 56 um. clk_fh passes,
but its ingress entries arrive about 40 ps after its other registers at
the slow corner and with them at the fast one.

Change
======

Two changes were tried, each from the v15 build's ``3_4_detail_place.odb``
through the tree stage and global route, with two to four threads. The
tree stage without a change reproduced the v15 stage exactly (same area
report), so the v15 build's own global route stands for the baseline.

Gathering
  The tree stage's slice gathering, present since run C2 but off
  (``slice_span`` 1000), was set to 80 um. Exactly the four split slices
  qualified, and the 13 western registers of each moved to the group by the
  data ports (commit 0035bf5). The tree stage looked right, but the read
  logic of those bits stayed west, so at global route the path from
  ``u_egress2/u_fifo/entries[3].word[61]`` to ``egr2_data[61]`` missed its
  528 ps budget by 228.2 ps.

A branch of their own
  The registers stay, and the gates of slices wider than 80 um are taken
  off the egress gates' branch onto a branch of their own from the clock
  root, whose delay cells bring their registers' mean to the core family's
  target like every other branch (commit 08a6310). It took three delay
  cells, where the shared branch has two.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - v15
     - gathering
     - own branch
   * - egress entries after the tree, flow's report, SS (ps)
     - 545.3 to 609.9
     - 544.9 to 573.4
     - 550.4 to 588.2
   * - egress entries after the tree, flow's report, FF (ps)
     - 318.7 to 361.1
     - 318.5 to 337.6
     - 323.8 to 347.3
   * - tree stage, worst setup / hold (ps)
     - +70.6 / +10.0
     - +60.1 / +9.9
     - +71.9 / +10.0
   * - tree stage, hold buffers
     - 1,377
     - 1,136
     - 1,263
   * - global route, worst setup (ps)
     - -52.5 (``scan_out``)
     - -228.2 (``egr2_data[61]``)
     - -37.6 (``scan_out``)
   * - global route, clk_fh worst setup (ps)
     - -13.9
     - -215.9
     - +25.5
   * - global route, hold buffers
     - 5,925
     - 4,486
     - 4,568
   * - global route, edges over capacity
     - 1,140
     - 1,936
     - 781
   * - global route, top's clk_div2 domain, late, SS (ps)
     - 613.9 to 698.5 (84.6)
     - not read
     - 605.3 to 666.1 (60.8)
   * - global route, top's clk_div2 domain, late, FF (ps)
     - 356.0 to 416.9 (60.8)
     - not read
     - 357.1 to 392.8 (35.7)

The global-route figures of the domain come from a session of our own on
each stage's database with the global routes' parasitics, one corner
loaded, top registers only. The partitions' registers are left out there,
because their pins' drivers are sized only in the ECO stage (a flat check
at the tree stage read them at 623 to 675 ps, against 557 to 581 ps
routed). The misses at global route on ``scan_out`` are the v15 build's as
well, and its ECO closes them.

What was not run
================

Nothing after global route was run with either change: no detailed
routing, ECO or sign-off. On the v15 layout the earliest clk_div2 register
is a partition's (557.6 ps), and the own branch takes 32.4 ps off the
latest top register at global route, so the domain would come near 70 ps
at the slow corner. That is an estimate until the top is rebuilt and the
check reads it.
