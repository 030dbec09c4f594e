=================================================
S14: release 1.2 with the Vt swap, clean checkout
=================================================

S14 is release 1.2 rebuilt with the Vt swap of run record V1 and signed
off from fresh clones beside the locked limits, with empty build folders
under ``/var/cache``. The release commit is d78dc74; the figures that S14
recorded follow it in 382f384 (partition) and a1160b5 (top).

S14a is ``make -i signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` in a
fresh clone at d78dc74. It rebuilt both levels from synthesis to GDS in
about 7 minutes. Its first sign-off run stopped in the partition's
gate-level simulation when the machine's disk filled (``OSError(28, 'No
space left on device')``), with the scratch folders of earlier trials.
Those were removed and the same command was run again on the same build
folder, where make found every stage up to date by its content stamps and
went on to the two sign-off runs and ``make signoff-scripts``. Its final
DEF, netlists and SPEF of both levels are equal byte for byte to V1's
(commit d78dc74 on S11's build). The top's GDS has V1's size and differs
from it in 2,592 bytes, which we take to be the dates that GDS keeps for
the library and each cell; the two were not compared shape by shape.

S14b is a fresh clone at 382f384 (d78dc74 with the partition's recorded
figures). ``make gds-dlenc_channel`` rebuilt the partition and ``signoff
run --release`` judged it. The clone then moved to a1160b5 (the top's
figures), ``make gds-quince_dlenc views-dlenc_channel NUM_THREADS=4``
rebuilt the top, and ``signoff run --release`` judged the top on the
partition's release run. The rebuilt final DEF and netlists of both levels,
the top's SPEF and its synthesized netlist are equal byte for byte to
S14a's.

Verdicts
========

S14a, with ``--record``::

    SIGNOFF PASS dlenc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN quince_dlenc (not signed off): 28 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, faults, record

Recording renewed two figures: the partition's power 46.14 mW (46.25) and
the top's 272.92 mW (273.53). Every other recorded figure came out as S11
recorded it.

S14b, with ``--release``::

    SIGNOFF PASS dlenc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL quince_dlenc (not signed off): 29 passed; failed: mutants;
        not applicable: frozen, antenna, rebuilt, faults

The top's release run took 52 min at six threads. Its ``record`` item
passes all 22 figures and ``levels`` passes on the partition's release run.

The mutants item is open on the pending list, as in S11: the top's draw
catches 25 of 30 against 26, with the same five survivors, and under
``--release`` an open item fails.

Own scripts
===========

From S14a's ``make signoff-scripts``::

    PASS  divider phase, four-state reset, scan shift (56 chains), and each bad input
    PASS  check-equivalence-channel: the netlist equals its RTL (11 s)
    PASS  check-equivalence-top: the netlist equals its RTL (11 s)
    PASS  flat timing: ... 26,985 in the top, 10,400 in each partition, 4,860 across the partition
          pins; all timed; 0 exceptions among these clocks; worst setup 80.0 ps at SS and 317.9 ps
          at FF; worst hold 27.9 ps at SS and 9.4 ps at FF; 0 unconstrained endpoints
    PASS  clock skew and insertion: worst skew 83.0 ps, clk_div2 against the top 56.4 ps, clk_core
          insertion 569.5 ps, clk_div2 insertion 608.4 ps, clk_div4 insertion 569.5 ps
    PASS  utilization: dlenc_channel 52.6% at the floorplan (target 53%), 55.0% placed;
          quince_dlenc 67.0% at the floorplan, 68.1% placed
    PASS  SLVT share: dlenc_channel 5.0%, quince_dlenc 5.6%, whole block 5.2% (limit 35%)
    PASS  idle power: standard cells 1.248 mW idle against 74.223 mW at full load, 1.7% (limit 15%)
    PASS  clock mux: 4 of 4 divider muxes pass clk_core_gated with test_mode at 1 ...
    PASS  coincident edges: 675 register pairs judged, 633 source bits watched on 10 divided clocks
          in 12 tests, 0 source bits changed on a capturing edge; on the synthesized netlists 0 of
          826 capture registers took a value other than their D

Each of the 13 bad inputs failed as it must (divider phase, four-state
reset, scan shift, both equivalence proofs, flat timing twice, skew,
utilization, SLVT, idle power, clock mux and coincident edges), and ``make
signoff-scripts`` ended with ``PASS  signoff scripts``. The second start of
S14a, with every stage built, took 85 min for the two sign-off runs and the
scripts, at eight threads beside two DRC draws and S14b.

Before and after
================

S11 is release 1.2's first build, S10 release 1.1. The layouts of S14 are
S11's with cell flavours changed: cells, area, placement, routing, clock
trees, the partition's timing views and the worst paths are S11's.

.. list-table:: Sign-off and own-check figures
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - S10
     - S11
     - S14
   * - SLVT share: partition, top, whole block (at most S10's)
     - 7.5%, 8.8%, 7.9%
     - 11.4%, 8.2%, 10.4%
     - 5.0%, 5.6%, 5.2%
   * - standard cells at full load, mW (at most 84.97)
     - 83.30
     - 74.91
     - 74.22
   * - standard cells idle, mW (at most 1.288)
     - 1.288
     - 1.373
     - 1.248
   * - logic leakage idle, mW
     - 0.185
     - 0.246
     - 0.121
   * - partition power in its own sign-off run, mW
     - 46.04
     - 46.25
     - 46.14
   * - top power in its sign-off run, mW
     - 272.81
     - 273.53
     - 272.92
   * - worst setup, partition func SS / TT / FF, ps
     - +58.2 / +131.6 / +169.4
     - +53.2 / +126.3 / +164.7
     - +53.2 / +126.3 / +164.7
   * - worst setup, top func SS / TT / FF, ps
     - +73.9 / +178.1 / +236.2
     - +30.2 / +170.8 / +244.6
     - +30.2 / +170.8 / +244.6
   * - worst setup, top shift SS / TT / FF, ps
     - +214.6 / +411.1 / +506.7
     - +180.3 / +386.3 / +499.4
     - +180.3 / +386.3 / +499.4
   * - worst hold, partition func / shift at FF, ps
     - +11.2 / +6.0
     - +9.8 / +1.6
     - +9.8 / +1.6
   * - worst hold, top func SS / TT / FF, ps
     - +22.2 / +18.0 / +7.1
     - +27.8 / +17.0 / +8.3
     - +27.8 / +17.0 / +8.3
   * - flat register paths, worst setup SS / FF, ps
     - +58.1 / +332.6
     - +109.4 / +337.9
     - +80.0 / +317.9
   * - flat register paths, worst hold SS / FF, ps
     - +28.4 / +10.3
     - +27.9 / +9.4
     - +27.9 / +9.4
   * - IR drop, top from the bumps, VDD / VSS (2%)
     - 1.821% / 1.847%
     - 1.695% / 1.638% (S11b)
     - 1.691% / 1.634%
   * - IR drop, partition, VDD / VSS (1%)
     - 0.453% / 0.475%
     - 0.518% / 0.514%
     - 0.517% / 0.514%
   * - clk_core insertion / worst skew, flat, ps
     - 596.5 / 84.6
     - 569.5 / 83.0
     - 569.5 / 83.0

The flat setup figure fell to the Vt swap's floor of 80 ps, as it is
meant to: register paths that had more than 100 ps to spare now have 80 ps
or more. The sign-off's worst paths at each level are port and scan paths
that the swap leaves alone, so every worst slack of the sign-off is S11's
to the femtosecond.

IR: S11's README gave the top's drop as 1.236% and 1.140%, from S11a's
recording run, whose ``levels`` item failed, so the top's analysis drew no
power for the partitions. With the partitions drawn, as in S10, S11b and
S14, the top's worst point on both rails is at the edge of ``u_ch2`` near
(125.99, 44.28) um, 1.691% and 1.634% in S14. The sums with the partition's
drop are 2.21% and 2.15%, within the 3% per rail.

DRC draws
=========

``signoff run signoff/quince_dlenc.toml --only drc --seed N -j 2`` on
S14a's top GDS, with seeds 19 and 20 beside S14a's sign-off runs and 21 and
22 beside the top's release run, passes each time, on 282 of the die's
1,408 windows (69 to 77 min each). With the release run's own draw that
makes five draws of the top's GDS; the reports do not say which windows a
draw took, so how much of the die they covered together is not known.

Hand-off
========

``make handoff NUM_THREADS=3`` on S14a's build folder took 26 min, beside
the top's release run and two DRC draws, and wrote every view of both
levels. Its own reports::

    PASS GDS: dlenc_channel places 77580 instances of 200 cells as the DEF does, 199 cells drawn,
         empty placeholders: fakeram7_256x32 (8 instances)
    PASS clock skew and insertion: worst skew 17.2 ps, clk_core insertion 300.7 ps, ... (partition alone)
    PASS idle power: standard cells 0.107 mW idle against 13.007 mW at full load, 0.8% (partition alone)
    PASS GDS: quince_dlenc places 232412 instances of 195 cells as the DEF does, 194 cells drawn,
         empty placeholders: fakeram_256x128 (16 instances)
    PASS clock skew and insertion: worst skew 83.0 ps, clk_div2 against the top 56.4 ps, clk_core
         insertion 569.5 ps, clk_div2 insertion 608.4 ps, clk_div4 insertion 569.5 ps
    PASS idle power: standard cells 1.248 mW idle against 74.223 mW at full load, 1.7% (limit 15%)

The partition's GDS holds one cell fewer than S11's (200 against 201), and
the top's 195 against 207, because the swap leaves some flavours of a
cell unused.
