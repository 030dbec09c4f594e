======================================
S11: release 1.2 from a clean checkout
======================================

S11 is release 1.2 built and signed off from fresh clones where the
sign-off's lock comparison applies, with empty build folders under
``/var/cache``. It ran in two parts.

S11a is ``make -i signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 8 --record
--release"`` at commit d4869bb, pinned to cores 0 to 7. It rebuilt both
levels from synthesis to GDS in 9 minutes and ran ``make signoff-scripts``
on the final netlists, SPEF and DEF. Its two ``signoff`` runs stopped at
once, because the command refuses ``--record`` and ``--release`` in one run
("write it in a run of your own"), and ``-i`` let make go on to the own
scripts. The two sign-off runs were then made on the same build folder with
``--record`` alone, the partition on three cores and the top on four, side
by side. The top's gate-level simulation failed there (see Verdicts), which
commit 22356b3 fixes in a simulation-only part of the packer.

S11b is a fresh clone at commit 66a0b18 (22356b3 with S11a's
``runs/signoff.csv``). ``make gds-dlenc_channel gds-quince_dlenc
views-dlenc_channel NUM_THREADS=8`` rebuilt both levels, and every final
DEF, netlist and SPEF and both synthesized netlists are equal byte for byte
to S11a's, so the own scripts of S11a and its recorded figures stand for
this commit. ``signoff run --release`` then ran on each level, the
partition first, with the Makefile's arguments.

Verdicts
========

S11a, with ``--record``::

    SIGNOFF PASS dlenc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL quince_dlenc (not signed off): 26 passed; failed: gatesim, levels; open: mutants;
        not applicable: frozen, antenna, rebuilt, faults, record

The top's gate-level simulation failed in all 24 items. At time 0 of every
run from a random or all-ones power-up, the packer's ``slot_overrun``
assertion fired in ``u_ch0``: its ``disable iff (!rst_n)`` holds only once
a reset has reached the packer, and before that the slots and the source
hold whatever the power-up left. The assertion now starts with the first
reset (commit 22356b3). With it, ``signoff run --only gatesim`` on S11a's
layouts passes 24 of 24 items (393 s). ``levels`` failed with "no run of its
own has judged this GDS": the partition's run, started beside the top's
with an absolute build path, had not vouched for the GDS that the top read.
The mutants item is open on the pending list (see Targets missed).

S11b, with ``--release``::

    SIGNOFF PASS dlenc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL quince_dlenc (not signed off): 28 passed; failed: mutants, record;
        not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` an open item fails, so the mutants item fails as it
was listed. ``levels`` passes now that the partition's own run has judged
the GDS. ``record`` failed on one of 22 figures: the top's ``power_mw``
reads 273.53 mW against 88.547 recorded. S11a recorded the top's power
while its ``levels`` item failed, so without the partitions' power (S10
recorded 272.81 mW). ``signoff run --only levels,power --record`` on S11b's
layouts renewed that figure to 273.53 mW, with ``levels`` passing; no whole
``--release`` run has followed it.

Own scripts
===========

From S11a, on layouts that S11b rebuilds byte for byte::

    PASS  divider phase, four-state reset, scan shift (56 chains), and each bad input
    PASS  check-equivalence-channel: the netlist equals its RTL (12 s)
    PASS  check-equivalence-top: the netlist equals its RTL (12 s)
    PASS  coincident edges: 675 register pairs judged, 633 source bits watched on 10 divided clocks
          in 12 tests, 0 source bits changed on a capturing edge; on the synthesized netlists 0 of
          826 capture registers took a value other than their D before the clk_core edge, on 0
          edges, and 0 had a D that changed only after their clock
    PASS flat timing: ... 26,985 in the top, 10,400 in each partition, 4,860 across the partition
         pins; all timed; 0 exceptions among these clocks; worst setup 109.4 ps at SS and 337.9 ps
         at FF; worst hold 27.9 ps at SS and 9.4 ps at FF; 0 unconstrained endpoints
    PASS clock skew and insertion: worst skew 83.0 ps, clk_div2 against the top 56.4 ps, clk_core
         insertion 569.5 ps, clk_div2 insertion 608.4 ps, clk_div4 insertion 569.5 ps
    PASS utilization: dlenc_channel 52.6% at the floorplan (target 53%), 55.0% placed;
         quince_dlenc 67.0% at the floorplan, 68.1% placed
    PASS SLVT share: dlenc_channel 11.4%, quince_dlenc 8.2%, whole block 10.4% (limit 35%)
    PASS idle power: standard cells 1.373 mW idle against 74.909 mW at full load, 1.8% (limit 15%)
    PASS clock mux: 4 of 4 divider muxes pass clk_core_gated with test_mode at 1 ...

Every bad input failed as it must. The unit benches and their bad inputs
passed in the landing check at commit 22356b3 (``.ci/run`` on a clean clone,
7 steps, 1,317 s beside the sign-off runs).

What changed
============

RTL (run record E1)
  The packer has three word slots and a presented word that loads only on
  core edges between clk_div2 edges; the divided domains of the top and of
  each partition take the logic reset from phased copies; the writer's
  clk_div4 reset and ``full_view_reg`` take the same phase. The packer
  folds a read slot of 3 onto slot 0, which let the equivalence checker
  prove the partition, and its overrun assertion starts with the first
  reset.

Bench
  After ``fh_rst_n`` alone, ``ing_ready`` must stay low through the third
  clk_fh edge after clk_core edge 28 of the release (27 before), the edge
  that simulation and silicon now share for the earliest divider phase
  (run record U1, section Bench changes). No test, check or assertion was
  removed or loosened.

Partition flow
  The outline stays at release 1.1's 296 rows of core (168.48 x 84.24 um)
  while the cells fit it at 53%; the smaller netlist had shrunk it by two
  rows. Every signal pin of both levels is moved to its release 1.1 shape
  from ``flow/pins/LEVEL.pins``; the pin placer had moved 349 of the
  partition's 414 and 2,200 of the top's 2,797 pins with the new netlist.

Top flow (run record C2, runs 3 to 5)
  Low-Vt delay cells in the top's tree, balanced by flavour on the routed
  wires in the ECO; the delay cell that drives each column of partition
  clock pins sized up in the ECO until the partitions' registers reach 524
  ps; ECO setup repair to a 40 ps margin. The placement density rose from
  0.60 to 0.72: at 0.60 the egress strip spilled registers of ring 2's FIFO
  to the north edge, 180 um from their ports, each making its slice's whole
  tree late (entries' skew 146.3 ps with the released pins; 100.5 ps at
  0.66, 83.0 ps at 0.72, trial layouts with the own skew check).

Before and after
================

S10 is release 1.1. Sign-off figures are at 5% OCV on extracted wires;
power is the project's flat power check at the typical corner over the
workload window (full load) and the idle window.

.. list-table:: Cells, area and utilization
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - S10
     - S11
   * - partition cells, synthesis (registers)
     - 27,968 (4,629)
     - 27,461 (4,631)
   * - partition cells, placed
     - 31,480
     - 31,051
   * - partition cell area (um2)
     - 4,407.6
     - 4,400.3
   * - partition outline (um), utilization at floorplan / placed
     - 168.48 x 84.24, 52.8% / 55.0%
     - 168.48 x 84.24, 52.6% / 55.0%
   * - top's own cells, synthesis (registers)
     - 38,199 (17,142)
     - 38,176 (17,143)
   * - top's own cells, placed (target 61,000)
     - 54,887
     - 54,234
   * - of them buffers and delay cells (target 22,000)
     - 12,669
     - 12,337
   * - top's own cell area (um2)
     - 10,114.9
     - 9,996.3
   * - top die (um), utilization at floorplan / placed
     - 632.016 x 213.030, 67.0% / 68.2%
     - 632.016 x 213.030, 67.0% / 68.1%
   * - top wire length (um)
     - 1,198,566
     - 1,187,630

.. list-table:: Top's own cells by origin (``make top-cells-report``)
   :header-rows: 1
   :widths: 46 18 18

   * - origin
     - S10
     - S11
   * - synthesis
     - 37,990
     - 37,966
   * - timing-driven global placement
     - 4,301
     - 4,134
   * - port buffers
     - 2,728
     - 2,737
   * - design and timing repair at placement
     - 1,400
     - 1,599
   * - clock tree and balancing delay cells
     - 1,477
     - 1,326
   * - setup repair and hold buffers of the clock-tree stage
     - 3,738
     - 2,550
   * - design and timing repair after global route
     - 2,353
     - 2,875
   * - ECO hold, setup and slew cells
     - 900
     - 1,047

.. list-table:: Power of the whole block, flat, typical (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - S10 full load
     - S11 full load
     - S10 idle
     - S11 idle
   * - registers (Sequential)
     - 35.00
     - 33.84
     - 0.215
     - 0.217
   * - logic (Combinational)
     - 32.86
     - 25.65
     - 0.185
     - 0.246
   * - clock tree (Clock)
     - 15.45
     - 15.42
     - 0.888
     - 0.910
   * - standard cells (full load at most 84.97, idle at most 1.288)
     - 83.30
     - 74.91 (-10.1%)
     - 1.288
     - 1.373 (+6.6%)
   * - SRAMs (Macro), estimate
     - 125.55
     - 125.54
     - 6.187
     - 6.187

At full load the logic draws 7.2 mW less. The packer's presented word and
the mapper's input take new data only on clk_div2 edges, and the packer
reads three slots instead of four. Idle power rose by 0.085 mW, 0.061 mW of
it the logic's leakage: the partition's repair left 2,652 synthesized cells
at super-low Vt against 1,542 in S10 (891 against 684 from synthesis), so
the partition's SLVT share rose from 7.5% to 11.4%.

.. list-table:: Worst slack, ps (sign-off)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - level and mode
     - S10 SS / TT / FF setup
     - S11 SS / TT / FF setup
     - S10 SS / TT / FF hold
     - S11 SS / TT / FF hold
   * - dlenc_channel func
     - +58.2 / +131.6 / +169.4
     - +53.2 / +126.3 / +164.7
     - +23.6 / +16.9 / +11.2
     - +28.0 / +16.9 / +9.8
   * - dlenc_channel shift
     - +2,060 / +2,148 / +2,193
     - +2,074 / +2,159 / +2,196
     - +23.6 / +16.9 / +6.0
     - +24.0 / +13.5 / +1.6
   * - quince_dlenc func
     - +73.9 / +178.1 / +236.2
     - +30.2 / +170.8 / +244.6
     - +22.2 / +18.0 / +7.1
     - +27.8 / +17.0 / +8.3
   * - quince_dlenc shift
     - +214.6 / +411.1 / +506.7
     - +180.3 / +386.3 / +499.4
     - +22.2 / +18.0 / +7.1
     - +27.8 / +17.0 / +8.3

Every slack is positive. Those under S10's less 5 ps are the partition's
functional setup at SS and TT (by 0.05 and 0.3 ps) and the top's setup at
SS and TT in both modes and at FF in shift. The top's worst setup paths
are partition ports: in functional mode ``scan_out`` ports driven from a
partition behind six hold buffers, and ``scan_in`` into a partition; in
shift the partitions' ``chan_idle`` into the top's status synchronizers,
bounded at one core period. Each partition's clock trees now reach their
registers 9 to 19 ps later (at SS, from their clock pin, clk_core_gated
268.1 ps mean against 249.4 and clk_div4 269.8 against 250.4; the clk_div4
tree got a fifth level), so the partition port arcs are later by as much, and the hold padding of the scan ports costs setup at SS.

.. list-table:: Clock insertion and skew, flat, slow corner (own skew check, ps)
   :header-rows: 1
   :widths: 46 18 18

   * - figure (limit)
     - S10
     - S11
   * - clk_core insertion (600, aim 580)
     - 596.5
     - 569.5
   * - clk_div2 insertion (715)
     - 648.5
     - 608.4
   * - clk_div4 insertion (715)
     - 580.5
     - 569.5
   * - skew, egress FIFO entries (limit 100, aim 90)
     - 84.6
     - 83.0
   * - skew, the top's clk_core registers
     - 34.2
     - 19.0
   * - skew, the top's clk_div2 registers
     - 20.8
     - 42.6
   * - skew, the top's clk_div4 registers
     - 6.8
     - 6.3
   * - skew in each partition (clk_core gated, clk_div2, clk_div4)
     - 16.2, 6.5, 7.3
     - 17.2, 4.9, 4.5
   * - a partition's clk_div2 against the top's, worst (100)
     - 27.5
     - 56.4

.. list-table:: Other figures
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - S10
     - S11
   * - IR drop, top from the bumps, VDD / VSS (limit 2%)
     - 1.821% / 1.847%
     - 1.236% / 1.140%
   * - IR drop, partition, VDD / VSS (limit 1%)
     - 0.453% / 0.475%
     - 0.518% / 0.514%
   * - SLVT share: partition, top, whole block (limit 35%)
     - 7.5%, 8.8%, 7.9%
     - 11.4%, 8.2%, 10.4%
   * - coverage, top lines / branches
     - 99.1% / 97.7%
     - 99.2% / 97.6%
   * - mutants: partition, top (26 of 30 needed)
     - 26 of 30, 27 of 30
     - 27 of 30, 25 of 30

The top's worst IR point is still at the foot of the pin channel of
``u_ring0`` (428.7, 125.0 um), with 0.59 points less drop; the partial
blockage proposed in run record N2 is not applied.

Correction (run record S14): the top's IR figures above come from S11a's
recording run, whose ``levels`` item failed, so the top's analysis drew
no power for the partitions. S11b's ``--release`` run, with ``levels``
passing, read 1.695% on VDD and 1.638% on VSS, both at the edge of
``u_ch2`` near (125.99, 44.28) um, within the 2% share.

What the fix alone costs
------------------------

The fix changed synthesis, and through it every layout step, so only the
synthesis figures belong to it alone: the partition lost 507 cells and
23.1 um2 of synthesis area (27,461 cells, 6,507.8 um2), with two registers
more, and the top one register. The packer's 151 flops of the presented
word take the place of the fourth slot's. Power and timing moved with the
layout as well, so their change in the tables above is the fix and the
layout together.

DRC draws
=========

Draws with seeds 15 and 16 on S11a's GDS (equal to S11b's) pass with 0 violations, each on 282 of the 1,408 windows (73 and 75 min at two threads beside the other runs). Draws with seeds 17 and 18 on S11b's GDS
pass with 0 violations as well, each on 282 of the 1,408 windows (72 min
each at two threads). With the release run's own draw that makes five
draws of 282 windows; the reports do not say which windows a draw took, so
how much of the die they covered together is not known.

Hand-off
========

``make handoff NUM_THREADS=3`` on S11b's build folder took 24 min and wrote
every view of both levels. Its own reports::

    PASS GDS: dlenc_channel places 77580 instances of 201 cells as the DEF does, 200 cells drawn,
         empty placeholders: fakeram7_256x32 (8 instances)
    PASS clock skew and insertion: worst skew 17.2 ps, clk_core insertion 300.7 ps, clk_div2
         insertion 293.4 ps, clk_div4 insertion 300.7 ps
    PASS idle power: standard cells 0.132 mW idle against 13.129 mW at full load, 1.0% (u_ch0 alone)
    PASS GDS: quince_dlenc places 232412 instances of 207 cells as the DEF does, 206 cells drawn,
         empty placeholders: fakeram_256x128 (16 instances)
    PASS clock skew and insertion: worst skew 83.0 ps, clk_div2 against the top 56.4 ps, clk_core
         insertion 569.5 ps, clk_div2 insertion 608.4 ps, clk_div4 insertion 569.5 ps
    PASS idle power: standard cells 1.373 mW idle against 74.909 mW at full load, 1.8% (limit 15%)

Targets missed
==============

* **Top mutants**: 25 of 30 against 26 (``signoff/pending``). The two new
  survivors show at no port (run record U1). The top's release verdict is
  SIGNOFF FAIL because of it and of the power figure recorded without the
  partitions.
* **Worst setup at S10's less 5 ps**: missed at the top (SS and TT in both
  modes, FF in shift) and, by 0.05 and 0.3 ps, at the partition (functional
  SS and TT). Three attempts were made on this RTL: an ECO setup repair to a
  40 ps margin (kept; it lifted the egress port path from 22.5 to 44.7 ps),
  a higher slew aim for the partition's trees (45 and 55 ps: the latency
  fell by 4 to 7 ps, but the top's clk_core insertion rose to 629.7 ps; not
  kept), and an 80 ps ECO margin (no change at the worst path, whose hold
  padding repair cannot take back; not kept). The cause is the partitions'
  later clock trees and the scan ports' hold padding.
* **SLVT share** of the partition (11.4% against 7.5%) and of the whole
  block (10.4% against 7.9%), and **idle power** (1.373 mW against 1.288):
  one cause, the partition's timing repair. A swap to higher Vt by slack
  after routing was not tried in this release.

Not checked
===========

* S11b's own scripts were not run again; they stand on S11a's byte-equal
  final files.
* No noise or glitch analysis was made (run record N2 measured S10 only).
