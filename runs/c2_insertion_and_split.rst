===============================================================
C2: clk_core insertion and the egress slices, three top layouts
===============================================================

Run S10 left clk_core insertion at 596.5 ps flat against the 600 ps limit,
and the aim for this work is 580 ps with every domain's skew within 90 ps.
The flat arrivals of S10 (own skew check, slow corner) show where the time
goes. The top's 41 ungated clk_core registers (``u_clock_control``,
``u_regs``, the reset and wake synchronizers and the three boundary
registers) arrive at 594.1 to 596.5 ps, and the top's 13 gated ones at 588.1
to 591.7 ps. The partitions' registers that they feed arrive at 552.8 to
575.0 ps, clk_div2 at 571.8 ps mean and clk_div4 at 555.2 ps mean.

The tree stage balances every branch with delay cells to the latest group's
mean, on wires estimated after placement. That group was the egress
entries at 538 ps, so the two top branches were pushed to 544.8 and 542.4
ps, one delay cell past the target. After routing their chains of 21 and 25
delay cells came out 24 and 27 ps later than the partitions' registers. The
error is in the estimate of those two long branches, not in the target.

All three runs below are the S10 flow at commit b578fe3 with the changes
named, from the same partition, built in a scratch folder with four
threads. None of them was signed off, and none of the changes is in the
flow yet.

Changes tried
=============

Delay-cell flavour on the routed wires
  The tree stage puts in low-Vt delay cells (``BUFx2_ASAP7_75t_L``) in place
  of super-low-Vt ones. The ECO stage measures, on the extracted wires, the
  mean arrival of the ungated and the gated top registers against the
  partitions' registers (pin arrival plus the partition's mean latency
  from its views), and swaps delay cells of the branch to the super-low-Vt
  or regular-Vt flavour, one at a time, until the branch is within 3 ps.
  The flavours share their outline and pins, so no wire changes.

Gathering the split egress slices
  Ahead of the tree, a slice whose registers spread over more than 40 um is
  cut at its widest gap and one group moves to the other's centroid.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - 1: both, the smaller group moves
     - 2: both, the group away from the ports moves
     - 3: flavour balance alone
   * - slices gathered
     - 41 slices, 427 registers
     - 41 slices, 629 registers
     - none
   * - ECO balance, ps (branch before, after, partitions)
     - ungated 550.5, 543.6, 540.7; gated 557.4, 541.7 (2 and 5 swaps)
     - ungated 545.9, 541.9, 539.0; gated 556.6, 540.9 (1 and 5 swaps)
     - ungated 546.4, 536.6, 534.5; gated 558.4, 536.4 (3 and 7 swaps)
   * - ECO slew round 1 (S10: 47 drivers)
     - 276 drivers
     - 255 drivers
     - 50 drivers
   * - outcome
     - routed; ``egr2_data[60]`` misses its 528 ps output budget by 52.6 ps
       at SS (the moved register now stands away from its port)
     - the ECO rerouted 1,305 nets and left 110 router violations (42
       shorts on M6); extraction refused the layout (83 faults)
     - routed; flow timing met; own skew check below
   * - clk_core insertion, flat SS
     - not measured
     - not measured
     - 582.4 ps (S10 596.5)
   * - worst skew, flat SS
     - not measured
     - not measured
     - 90.3 ps on the egress entries (S10 84.6)
   * - clk_div2 / clk_div4 insertion
     - not measured
     - not measured
     - 650.4 / 587.4 ps (S10 648.5 / 580.5)

Run 3's skew check reads::

    PASS clock skew and insertion: worst skew 90.3 ps, clk_div2 against the top 33.0 ps, clk_core
         insertion 582.4 ps, clk_div2 insertion 650.4 ps, clk_div4 insertion 587.4 ps

The flavour balance does what it is meant to: the top's ungated registers
now have 9.8 ps of skew among themselves and sit with the partitions'. The
clk_core insertion fell by 14.1 ps but stays 2.4 ps above the aim, because
the partitions' own registers (ch1 at 575 ps in S10) and the new latest
group come close to it. The entries' skew rose by 5.7 ps, which the tree
stage's estimate of their branch does not explain yet.

Gathering the slices is the wrong remedy at this size. The placer splits
many slices, not one, and moving the registers lengthens either the read
path to the port, which has no budget to spare, or the write wires, whose
repair then crowds M6 under the clock trunk.

What stays open
===============

* clk_core insertion is 596.5 ps on the released layout and 582.4 ps with
  the best change (run 3), against the aim of 580 ps. Two changes were
  tried, in three runs. A third well-founded attempt would balance the
  partitions' pins and the divided branches on the routed wires too, so
  that the whole family comes down with the latest group.
* The egress slice split stays. Neither the placement region (run B1) nor
  gathering (runs 1 and 2) served.
* Run 3 was not signed off and its other figures were not read.
