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

Runs 4 and 5 on the divided-clock RTL
=====================================

Release 1.2 carries the divided-clock RTL, and its reference layout (T23,
same partition) already reads 613.8 ps of clk_core insertion at a ``u_ch0``
register, over the 600 ps limit. Run 3's change was brought onto that tree
unchanged and the top rebuilt with four threads. It gives 608.1 ps.

Cause
-----

After run 3 the latest clk_core registers are the partition ``u_ch0``'s
(608.1 ps at ``scan_end_7``, 607.5 ps on its gated clock). The partitions'
means run from 589.0 ps (``u_ch3``) to 599.5 ps (``u_ch0``), and the
flavour balance has put the top's ungated registers at 594 ps. The tree
stage takes its target from the latest group, which is the egress entries
at 557.5 ps estimated with no delay cell of their own, and delays every
other branch to it. The partitions reach that target through one delay
cell per column of pins. It stands halfway between the two pins and drives
about 60 um of wire either way. On the extracted wires of run 3 it reads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - column
     - driver input (ps)
     - driver output (ps)
     - partition pins (ps)
   * - west (``u_ch0``, ``u_ch2``), one BUFx2 L
     - 209.3
     - 290.0
     - 318.4, 315.7
   * - east (``u_ch1``, ``u_ch3``), four BUFx2 L
     - 212.0 at the last
     - 281.8
     - 310.6, 308.0

These are late arrivals at the slow corner in the flow's timing. The two
drivers take 81 and 70 ps, and the wire behind them 26 to 29 ps more. The
entries have nothing to swap, so the whole family cannot come down with
them. The divided clocks have 715 ps of insertion, so the core family is
pulled ahead of them instead.

Worst skew after run 3 is the entries' own spread, 59.8 ps (568.1 to
627.9 ps). Every entry register over 620 ps belongs to ``u_egress0`` or
``u_egress2``, and in run 4 the earliest and the latest (575.8 and 636.6
ps) stand in one entry of ``u_egress0``, which points at the split slices
of runs C1 and B1. The 5.7 ps rise seen on release 1.1 does not appear on this RTL
(reference 62.7 ps).

Change
------

Run 4 adds a step to the ECO stage ahead of the flavour balance. The driver
of each column of partition pins steps up through BUFx2, BUFx3, BUFx4f and
BUFx6f of the super-low-Vt flavour until its partitions' registers (pin
arrival plus the partitions' mean latency, mid arrival at the slow corner)
reach 524 ps. The value comes from run 3, where the flat check read 54.6
ps above the flow's 553.5 ps at the latest partition register. Both columns
stopped at BUFx3: west from 555.3 to 522.9 ps, east from 549.4 to 519.2 ps.
The larger cell is legalized with the ECO's repair, because in the first
attempt, held in place, it overlapped a tap cell. Its nets are routed
again. The flavour balance then brings the ungated branch from
579.7 to 520.7 ps with all 19 of its delay cells swapped, and the gated
branch from 583.0 to 523.8 ps with 19 of 20.

Run 4 also gives clk_fh its super-low-Vt delay cells back. With the low-Vt
cell of run 3 its entry branch overshot the tree stage's target by 10 ps
(310.1 against 305.2 ps estimated), and hold at the ingress ports fell from
19.3 to 5.7 ps at the slow corner.

Run 4 left the egress read path from ``u_egress2`` entry 1 to
``egr2_data[318]`` at 22.5 ps of slow setup. That path ignores clock
latency and has a 528 ps budget, and it already read 22.3 ps before the
ECO, so the placement set it. The ECO repaired setup only where it missed.
Run 5 repairs setup up to a 40 ps margin on the routed wires, which took
23 buffers and 30 resized cells and brought the path to 44.7 ps. Run 5
rebuilt the whole top. Its tree stage log and its timing before the ECO
came out exactly as run 4's.

Results
-------

Insertion and skew are the own skew check at the slow corner, on each
build's final netlists and extracted wires. Its flat sessions and report
script ran by hand as ``make check-clock-skew`` runs them, because the
reference's build folder is read only. Flow timing is the worst slack over
all clocks in the top's final timing report. Cells are the components of
the top's final DEF without the partitions, SRAMs, taps, fillers and
decaps. Buffers and delay cells are counted by cell name.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - T23 (reference)
     - run 3 on this RTL
     - run 4
     - run 5
   * - clk_core insertion (ps)
     - 613.8
     - 608.1
     - 568.2
     - 568.2
   * - clk_div2 / clk_div4 insertion (ps)
     - 642.4 / 619.7
     - 627.9 / 613.4
     - 636.6 / 597.8
     - 637.1 / 597.8
   * - worst skew (ps), the egress entries
     - 62.7
     - 59.8
     - 60.8
     - 60.8
   * - clk_div2 against the top, largest (ps)
     - 47.1
     - 39.9
     - 50.3
     - 49.7
   * - worst setup, slow (ps)
     - 38.5
     - 38.1
     - 22.5
     - 44.7
   * - worst hold, slow (ps)
     - 19.3
     - 5.7
     - 18.9
     - 18.9
   * - worst setup, fast (ps)
     - 220.8
     - 227.7
     - 222.9
     - 231.4
   * - worst hold, fast (ps)
     - 9.5
     - 8.3
     - 9.6
     - 9.6
   * - top's own cells (limit 61,000)
     - 55,366
     - 54,999
     - 54,977
     - 55,001
   * - of them buffers and delay cells (limit 22,000)
     - 13,144
     - 13,084
     - 13,115
     - 13,139
   * - router violations after the ECO
     - 0
     - 0
     - 0
     - 0

Run 5's skew check reads::

    PASS clock skew and insertion: worst skew 60.8 ps, clk_div2 against the top 49.7 ps, clk_core
         insertion 568.2 ps, clk_div2 insertion 637.1 ps, clk_div4 insertion 597.8 ps

Run 5 meets the aim of 580 ps with 11.8 ps to spare, keeps every domain's
skew within 90 ps, and its worst slack at each corner is within 0.4 ps of
the reference's or better. The partitions' divided clocks now run about 30
ps ahead of the top's (mean difference -28.7 to -32.3 ps in run 5), which
the flow's timing covers.

What stays open
===============

* clk_core insertion is 568.2 ps in run 5 against 613.8 ps on the reference
  layout of the divided-clock RTL. Run 5 was not signed off. Sign-off's own
  timing and clock checks were not run on it.
* The top's core branches have no delay cell left to swap (19 of 19 and 19
  of 20), so a lower partition target would need a change in the tree
  stage.
* The core family now leads the top's divided clocks and the egress
  entries by 35 to 40 ps. The interface paths are timed by the flow only.
* The egress slice split stays, and it sets the worst skew. Neither the
  placement region (run B1) nor gathering (runs 1 and 2) served.
* Runs 1 to 3 were measured on release 1.1's RTL, and runs 4 and 5 on the
  divided-clock RTL. The reference figures are T23's, read before its build
  folder was rebuilt.
