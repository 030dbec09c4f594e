==============================================
S15: release 1.3, the dropped-block ECO, clean
==============================================

S15 is release 1.3 built and signed off from a fresh clone at commit c60a999
with an empty build folder under ``/var/cache``: release 1.2's layouts of
both levels rebuilt from synthesis, the ECO of run record F1 taken onto the
routed partition, then ``signoff`` on the ECO configurations and the
project's own checks. The command was one plain run::

    make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 8 --record"

It started at 04:50:19 UTC with 62 GB free on the disk and ended at
06:36:29 UTC with exit status 0 and 39 GB free. A first start at commit 417c242
was stopped after three minutes, before any sign-off, because its top
configuration would have failed the frozen check (see Verdicts); that start
counts as a run of its own and decided nothing else.

Release 1.2's final DEF, netlists of both levels, the top's SPEF and the
partition's ECO outputs (the cone edits, the list of changes and the ECO'd
DEF) came out byte for byte as in S14 and as in the working build. So
``make`` of release 1.2's own targets still gives release 1.2's files, and
the top's layout of release 1.3 is release 1.2's.

Verdicts
========

With ``--record``::

    SIGNOFF PASS dlenc_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN quince_dlenc_eco (not signed off): 28 passed; open: mutants, frozen;
        not applicable: antenna, rebuilt, faults, record

With ``--release``, on S15's build, each with its own output folder::

    SIGNOFF PASS dlenc_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL quince_dlenc_eco (not signed off): 29 passed; failed: mutants, frozen;
        not applicable: antenna, rebuilt, faults

The top's release run took 70 min at four threads, beside the top's recorded
run and two DRC draws. Its ``record`` item passes all 22 figures and
``levels`` passes on the partition's run. Both failed items are the open
items of the pending list, which fail under ``--release``.

The partition's ``frozen`` item passes: ports, pins, pin order, outline and
placement as in release 1.2, with the 259 start cells that the patch removed
listed (figures: 1,558 cells added, 259 removed, 60 resized, 0 moved, 4,288
nets routed again). The top's ``frozen`` item is open as a ``tool:`` row: the
sign-off stops with "frozen.start is the final layout itself", since the top's
layout is release 1.2's unchanged; the byte-for-byte comparison above stands
in. The top's ``mutants`` item is open as in release 1.2: the draw on the
patched RTL catches 25 of 30 (26 needed) with the same five survivors, and
19 of 20 in control logic (release 1.2: 18 of 20). ``levels`` passes on the
partition's run.

``make handoff-eco`` on S15's build wrote every view of both levels in 19
min 8 s at four threads. Its GDS reports place every DEF instance, the
partition's views equal the ones the top was signed off with, and the clock
and idle power reports pass (top: worst skew 83.0 ps, clk_core insertion
572.3 ps; standard cells 1.261 mW idle against 78.926 mW at full load).

Four further DRC draws of the top, seeds 23 to 26, each on 282 of the die's
1,408 windows: all four pass with 0 violations, in 60 to 64 min each at two
threads.

Before and after
================

S14 is release 1.2; every S15 figure is from the sign-off reports of S15 and
its own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - S14
     - S15
     - change
   * - partition cells placed (synthesized)
     - 31,051 (27,461)
     - 32,350 (27,745)
     - +1,299 (+284)
   * - partition registers
     - 4,631
     - 4,651
     - +20
   * - cells added, removed, resized, moved
     - 
     - 1,558, 259, 60, 0
     - 
   * - nets routed again
     - 
     - 4,288
     - 
   * - partition cell area (um2)
     - 4,400.3
     - 4,515.0
     - +2.6%
   * - partition wire length (um)
     - 185,531
     - 219,074
     - +18.1%
   * - partition power, sign-off workload (mW): all, macros, leakage
     - 46.14, 34.30, 1.058
     - 46.35, 34.30, 1.061
     - +0.5%
   * - standard cells at full load, own check (mW): sequential,
       combinational, clock, total
     - 33.83, 24.97, 15.42, 74.22
     - 34.98, 28.35, 15.60, 78.93
     - +6.3%
   * - standard cells idle, own check (mW)
     - 1.248
     - 1.261
     - +1.0%
   * - SLVT share: partition, top, block
     - 5.0%, 5.6%, 5.2%
     - 5.2%, 5.6%, 5.3%
     - +121 cells a partition
   * - partition setup, func SS / TT / FF (ps)
     - +53.2 / +126.3 / +164.7
     - +53.1 / +126.4 / +164.3
     - -0.1 / +0.1 / -0.4
   * - partition hold, func SS / TT / FF (ps)
     - +28.0 / +16.9 / +9.8
     - +28.5 / +17.0 / +9.6
     - +0.5 / +0.1 / -0.1
   * - partition setup, shift SS / TT / FF (ps)
     - +2,074.3 / +2,158.5 / +2,195.5
     - +2,073.6 / +2,151.5 / +2,190.0
     - -0.8 / -7.0 / -5.5
   * - partition hold, shift SS / TT / FF (ps)
     - +24.0 / +13.5 / +1.6
     - +28.5 / +17.0 / +0.8
     - +4.5 / +3.5 / -0.8
   * - top setup, func SS / TT / FF (ps)
     - +30.2 / +170.8 / +244.6
     - +32.3 / +167.5 / +244.8
     - +2.0 / -3.3 / +0.2
   * - top hold, func SS / TT / FF (ps)
     - +27.8 / +17.0 / +8.3
     - +27.8 / +17.0 / +8.3
     - 0
   * - top setup, shift SS / TT / FF (ps)
     - +180.3 / +386.3 / +499.4
     - +179.8 / +386.0 / +499.1
     - -0.5 / -0.3 / -0.2
   * - top hold, shift SS / TT / FF (ps)
     - +27.8 / +17.0 / +8.3
     - +27.8 / +17.0 / +8.3
     - 0
   * - flat register paths: setup SS / FF, hold SS / FF (ps)
     - +80.0 / +317.9, +27.9 / +9.4
     - +50.7 / +311.8, +28.3 / +9.4
     - -29.3 / -6.1, +0.4 / 0
   * - partition clk_core_gated arrival, SS (ps)
     - 267.5
     - 272.3
     - +4.8
   * - flat insertion: clk_core, clk_div2, clk_div4 (ps)
     - 569.5, 608.4, 569.5
     - 572.3, 608.4, 571.5
     - +2.8, 0, +2.0
   * - worst skew, flat; clk_div2 against the top (ps)
     - 83.0; 56.4
     - 83.0; 56.5
     - 0; +0.1
   * - IR drop: partition, top (VDD)
     - 0.517%, 1.691%
     - 0.545%, 1.698%
     - +0.028, +0.007 points
   * - coverage, lines and branches: partition; top
     - 99.0%, 97.4%; 99.2%, 97.6%
     - 99.8%, 98.4%; 99.8%, 98.3%
     - 
   * - mutants: partition; top
     - 27 of 30 and 20 of 20; 25 of 30 and 18 of 20
     - 27 of 30 and 20 of 20; 25 of 30 and 19 of 20
     - 

What the fix costs: 1,299 more cells and 20 registers in each partition, 2.6%
of its cell area, 4.7 mW at full load over the block (6.3% of the standard
cells' power), 0.013 mW idle, and 121 super-low-Vt cells a partition. Of the
1,558 cells added, 611 are the changed cones (the five gates in front of
points among them), 20 are registers, 621 are buffers that isolate start nets
feeding new logic, 190 are hold cells and 116 are repair buffers. The flat register paths' worst
setup at SS fell from the Vt swap's floor of 80 ps to 50.7 ps, on paths
through the new logic.

Misses
======

Three targets are missed. The release's ECO is the first attempt at each; a
second, after S15 on the working build, put buffers on the port nets that
feed new logic too and isolated a reused net only where it had five or more
loads (399 isolation buffers against 621). Its stage report left
``clk_core_gated`` at -39.0 ps and ``clk_div4`` at -15.6 ps at the slow
corner, so it was not taken, and the working build was set back to S15's
(equal byte for byte again).

* Full-load standard-cell power: 78.93 mW against at most 74.96 (S14 +1%).
  The added buffers switch with the start nets they isolate and the repaired
  paths. Fewer isolation buffers cost the timing in the second attempt; the
  next one would isolate by the start path's slack rather than by fanout,
  and take a smaller hold margin on the new endpoints.
* SLVT share: partition 5.2% and block 5.3%, against S14's 5.0% and 5.2%. The
  ECO's repair takes super-low Vt for new cells and for start cells in place
  of sizes that would move them; 121 more a partition.
* Partition shift setup at TT and FF: 7.0 and 5.5 ps below S14's (2,151.5
  and 2,190.0 ps, against at most 5 below). The worst shift path runs from
  ``dist_valid`` into the writer, whose port net took the new cones' loads
  without an isolation buffer.

Every other target of release 1.3 holds: setup and hold of every mode and
corner at both levels are positive and within 5 ps of S14's except those
two; idle power 1.261 mW (at most 1.288); IR within the 1% and 2% shares;
insertion and skew within 5 ps of S14's and clk_core at 572.3 ps (at most
580); outlines and pins as released.

Own scripts
===========

From S15's ``make signoff-scripts``::

    PASS  check-equivalence-channel: the netlist equals its RTL (65 s)
    PASS  check-equivalence-top: the netlist equals its RTL (9 s)
    PASS  flat timing: 26,985 in the top, 10,426 in u_ch0, 10,426 in u_ch1, 10,426 in u_ch2, 10,426 in
          u_ch3, 4,860 across the partition pins; all timed; 0 exceptions among these clocks; worst
          setup 50.7 ps at SS (func) and 311.8 ps at FF (func); worst hold 28.3 ps at SS (func) and 9.4
          ps at FF (func); 0 unconstrained endpoints
    PASS  clock skew and insertion: worst skew 83.0 ps, clk_div2 against the top 56.5 ps, clk_core
          insertion 572.3 ps, clk_div2 insertion 608.4 ps, clk_div4 insertion 571.5 ps
    PASS  utilization: dlenc_channel 52.6% at the floorplan (target 53%), 55.8% placed; quince_dlenc
          67.0% at the floorplan, 68.1% placed
    PASS  SLVT share: dlenc_channel 5.2%, quince_dlenc 5.6%, whole block 5.3% (limit 35%)
    PASS  idle power: standard cells 1.261 mW idle against 78.926 mW at full load, 1.6% (limit 15%)
    PASS  clock mux: 4 of 4 divider muxes pass clk_core_gated with test_mode at 1 for every divider
          value, pass the divider with test_mode at 0, and are all that their divider drives
    PASS  coincident edges: 675 register pairs judged, 633 source bits watched on 10 divided clocks in
          12 tests, 0 source bits changed on a capturing edge; on the synthesized netlists 0 of 826
          capture registers took a value other than their D before the clk_core edge, on 0 edges, and 0
          had a D that changed only after their clock
    PASS  the committed frozen table matches the ECO's changes
    PASS  divider phase, four-state reset, scan shift (56 chains), and each bad input
    PASS  test-dropped-block: seeds 2, 24 and 45 and the 32 cases on the patched RTL
    PASS  test-dropped-block-netlist: the 32 cases on the ECO'd partition's final netlist
    PASS  test-symbol-latency: seeds 1, 2, 6 and 7
    PASS  signoff scripts

Every bad input of these checks failed as it must.

Scan stitching in functional timing
===================================

``make functional-scan-off`` on S15's release folder, with S15's sign-off
reports beside it (worst functional setup slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 14 14 28

   * - level
     - corner
     - sign-off
     - scan_en 0
     - scan_en 0, register paths only
     - sign-off's worst path
   * - dlenc_channel
     - SS
     - +53.1
     - +53.0
     - +54.3
     - ``scan_in[6]`` to a writer header flop's SI
   * - dlenc_channel
     - TT
     - +126.4
     - +131.0
     - +225.7
     - the same
   * - dlenc_channel
     - FF
     - +164.3
     - +168.8
     - +311.4
     - the same
   * - quince_dlenc (partition models)
     - SS
     - +32.3
     - +81.3
     - +81.3
     - ``scan_in[20]`` to ``u_ch2/scan_in[4]``
   * - quince_dlenc (partition models)
     - TT
     - +167.5
     - +211.2
     - +284.9
     - ``scan_in[7]`` to ``u_ch0/scan_in[7]``
   * - quince_dlenc (partition models)
     - FF
     - +244.8
     - +275.4
     - +393.5
     - the same
   * - flat
     - SS / TT / FF
     - 
     - 
     - +50.7 / +225.7 / +311.8
     - 

With ``scan_en`` held at 0, the partition's worst path is ``dist_valid`` into
the writer and the top's a partition's ``grid_valid`` into a ring SRAM's
address. Only the flat register rows are to be read for the flat design: its
port paths lack the clock arrival in the layout tool's session.

The mechanism: the partition's Liberty model turns each input into setup and
hold checks against clk_core with no condition on any other pin, and its
``scan_en`` pin has no arc at all. Case analysis switches off only arcs whose
condition it makes false, so ``scan_en`` at 0 at the top leaves every
``scan_in`` check of the model timed, and the top's scan inputs, behind their
hold buffers, set its worst functional path. Inside the partition the scan
flop's Liberty has conditioned SI arcs, which switch off, and one
unconditioned arc, which stays. The functional SDC holds ``scan_en`` and
``test_mode`` at 0 and gives every scan port a budget, with no false path, so
the sign-off times these paths as functional ones.

Noise
=====

``make noise-report`` on S15's release folder (the ECO'd partition and
release 1.2's top with the ECO'd partition's views), func mode, failing
endpoints by class, worst slack in ps and count in brackets:

::

    level          corner check class                        plain          coupled            wires
    ------------------------------------------------------------------------------------------------
    dlenc_channel  slow   setup dist_* ports           25.4 (   0)     -60.2 ( 410)     -60.2 ( 410)
    dlenc_channel  slow   setup grid_* ports          150.9 (   0)     477.9 (   0)     491.8 (   0)
    dlenc_channel  slow   setup scan ports             25.3 (   0)     -21.5 (   1)     -21.5 (   1)
    dlenc_channel  slow   setup control ports         190.5 (   0)     166.3 (   0)     166.3 (   0)
    dlenc_channel  slow   setup internal               50.7 (   0)    -360.7 (1504)    -252.1 (1357)
    dlenc_channel  slow   hold  dist_* ports           47.6 (   0)       4.7 (   0)      17.3 (   0)
    dlenc_channel  slow   hold  grid_* ports          113.9 (   0)      99.4 (   0)     104.2 (   0)
    dlenc_channel  slow   hold  scan ports             40.7 (   0)       6.4 (   0)      16.5 (   0)
    dlenc_channel  slow   hold  control ports          46.6 (   0)      31.3 (   0)      37.2 (   0)
    dlenc_channel  slow   hold  internal               28.3 (   0)      19.7 (   0)      25.0 (   0)
    dlenc_channel  fast   setup dist_* ports          153.6 (   0)     104.8 (   0)     104.8 (   0)
    dlenc_channel  fast   setup grid_* ports          298.4 (   0)     280.7 (   0)     280.7 (   0)
    dlenc_channel  fast   setup scan ports            149.3 (   0)     121.5 (   0)     121.5 (   0)
    dlenc_channel  fast   setup control ports         320.6 (   0)     308.6 (   0)     308.6 (   0)
    dlenc_channel  fast   setup internal              311.8 (   0)     258.1 (   0)     267.1 (   0)
    dlenc_channel  fast   hold  dist_* ports           22.1 (   0)      -7.4 (  27)       4.0 (   0)
    dlenc_channel  fast   hold  grid_* ports           41.1 (   0)      25.1 (   0)      29.6 (   0)
    dlenc_channel  fast   hold  scan ports              8.1 (   0)     -13.1 (   2)      -3.7 (   1)
    dlenc_channel  fast   hold  control ports          13.9 (   0)       5.2 (   0)       9.7 (   0)
    dlenc_channel  fast   hold  internal               10.1 (   0)     -38.4 (  69)      -6.4 (   4)
    quince_dlenc   slow   setup grid links             76.0 (   0)    -589.3 (2501)    -462.7 (2462)
    quince_dlenc   slow   setup distributor links      90.3 (   0)    -367.9 ( 542)    -338.3 ( 536)
    quince_dlenc   slow   setup rest                   32.3 (   0)    -303.8 ( 214)    -249.3 ( 190)
    quince_dlenc   slow   hold  grid links             62.7 (   0)     -61.5 ( 243)      31.7 (   0)
    quince_dlenc   slow   hold  distributor links     129.5 (   0)      88.8 (   0)     103.4 (   0)
    quince_dlenc   slow   hold  rest                   22.9 (   0)     -39.7 (1523)     -24.8 (1129)
    quince_dlenc   fast   setup grid links            389.9 (   0)      46.5 (   0)      81.3 (   0)
    quince_dlenc   fast   setup distributor links     405.6 (   0)     243.7 (   0)     246.4 (   0)
    quince_dlenc   fast   setup rest                  241.6 (   0)      97.9 (   0)      98.0 (   0)
    quince_dlenc   fast   hold  grid links             39.4 (   0)     -61.6 (1697)      -3.9 (   3)
    quince_dlenc   fast   hold  distributor links      32.2 (   0)       9.1 (   0)      20.0 (   0)
    quince_dlenc   fast   hold  rest                    9.4 (   0)     -34.9 (2284)      -9.6 ( 604)

The plain readings are the tables alone. At the top, 2,501 of the 3,257
endpoints that the coupled reading fails at SS are on grid links and 542 on
distributor links; inside the partition, 1,504 of 1,915 are internal and 410
on the dist inputs. The top's rows differ from release 1.2's only through
the partition's views, since its layout is unchanged.

Not run
=======

No glitch analysis and no crosstalk sign-off: the coupled readings are the
layout tool's estimate. The DRC draws cover 282 windows each and do not say
which, so the share of the die that S15's five draws covered together is not
known.
