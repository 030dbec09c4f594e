======================================
S10: release 1.1 from a clean checkout
======================================

S10 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a fresh
clone at commit ac98977, with an empty build folder, pinned to eight cores.
It rebuilt both levels from synthesis to GDS, ran ``signoff`` on the
partition and on the top, and then ``make signoff-scripts`` on the final
netlists, SPEF and DEF. The partition's final DEF is the same byte for byte
as in S9, so the changes of this release are all at the top. The top's DEF
is the same byte for byte as that of layout T22 (run record B1), on which the
changes were judged.

Verdicts::

    SIGNOFF PASS dlenc_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS quince_dlenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` was empty for the run. The figures went to
``runs/signoff.csv`` with ``--record``.

Own scripts
===========

Every project script passes but ``check-coincident-edges``, which is new in
this release and fails on the RTL of release 1.0 (run record E1). Its bad
input fails as it must. From the run::

    divider phase      PASS  576 clk_core edges checked in all, 0 faults (five pairs in phase after
                             each reset and root-gate stop)
    four-state reset   PASS  every port and partition output known 32 clk_core cycles after rst_n,
                             traffic on all four ports after both reset orders
    scan shift         PASS  56 chains, 883 shift cycles, pattern and marker out intact
    PASS flat timing: ... 26,982 in the top, 10,393 in each partition, 4,856 across the partition pins;
         all timed; 0 exceptions among these clocks; worst setup 58.1 ps at SS and 332.6 ps at FF;
         worst hold 28.4 ps at SS and 10.3 ps at FF; 0 unconstrained endpoints
    PASS clock skew and insertion: worst skew 84.6 ps, clk_div2 against the top 27.5 ps, clk_core
         insertion 596.5 ps, clk_div2 insertion 648.5 ps, clk_div4 insertion 580.5 ps
    PASS utilization: dlenc_channel 52.8% at the floorplan (target 53%), 55.0% placed; quince_dlenc
         67.0% at the floorplan, 68.2% placed
    PASS SLVT share: dlenc_channel 7.5%, quince_dlenc 8.8%, whole block 7.9% (limit 35%)
    PASS idle power: standard cells 1.288 mW idle against 83.304 mW at full load, 1.5% (limit 15%)
    PASS clock mux: 4 of 4 divider muxes pass clk_core_gated with test_mode at 1 ...
    FAIL  coincident edges: 1425 register pairs judged, 2441 source bits watched on 10 divided clocks
          in 12 tests, 2429 source bits changed on a capturing edge; on the synthesized netlists 214
          of 826 capture registers took a value other than their D before the clk_core edge, on 726
          edges, and 4 had a D that changed only after their clock
    FAIL  signoff scripts: check-coincident-edges

Each bad input failed as expected, the coincident-edge check's among them.
The first three lines are summaries of the netlist simulations' reports.
The whole command took 93 min 51 s (sign-off of both levels and the own
scripts, with four DRC draws and a power session running beside it for part
of the time).

What changed
============

The top's layout flow alone. The layout tool's noise cures are off, a last
design repair at global route frees ``test_mode`` and ``scan_en`` from case
analysis, and an ECO round sizes up or buffers the drivers of pins over 90%
of the slew limit on the extracted wires. Run record B1 gives the causes and
the attempts. RTL, testbench, constraints, floorplan, pins and the partition
are those of release 1.0.

Before and after
================

S9 is release 1.0 (its top figures were measured again on the flow of 1.0
rebuilt at 3fc55b2, which gives the same final DEF). Power is the project's
flat power check at the typical corner, over the workload window (full load)
and the idle window.

.. list-table:: Top's own cells by origin
   :header-rows: 1
   :widths: 46 18 18

   * - origin
     - S9
     - S10
   * - synthesis
     - 38,040
     - 37,990
   * - timing-driven global placement
     - 14,699
     - 4,301
   * - port buffers
     - 2,398
     - 2,728
   * - design repair at placement
     - 4,445
     - 584
   * - timing repair at placement
     - 2,233
     - 816
   * - clock tree and balancing delay cells
     - 1,475
     - 1,477
   * - setup repair of the clock-tree stage
     - 498
     - 1,728
   * - hold buffers of the clock-tree stage
     - 1,892
     - 2,010
   * - design repair after global route
     - 14,501
     - 171
   * - timing repair after global route
     - 1,902
     - 2,182
   * - ECO hold buffers
     - 850
     - 895
   * - ECO slew buffers
     - (none)
     - 5
   * - total own cells (target 61,000)
     - 82,933
     - 54,887
   * - of them buffers and delay cells (target 22,000)
     - 44,869
     - 12,669
   * - own cell area (um2)
     - 12,835.8
     - 10,114.9

The count of buffers goes by cell type. In S10 the repairs also used
inverter pairs as repeaters: the top's final DEF holds 9,050 inverters
against 4,902 in synthesis and in S9, so 4,148 of its cells are inverters
that repair added. Counted with the buffers they make 16,817, still under
the 22,000 of the target. The port buffers rose from 2,398 to 2,728 (input
buffers 589 against 259); the cause was not traced.

.. list-table:: Buffers and delay cells by the nets they drive
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - S9 buffers
     - S10 buffers
     - S9 mW
     - S10 mW
   * - ingress lanes
     - 3,004
     - 1,590
     - 0.643
     - 0.415
   * - distributor links into the partitions
     - 1,763
     - 202
     - 0.449
     - 0.112
   * - partitions' grid links to the rings
     - 9,753
     - 1,590
     - 8.632
     - 2.572
   * - ring reads, readers and egress FIFO writes
     - 15,237
     - 1,168
     - 8.907
     - 1.089
   * - egress FIFO storage, read multiplexers, ports
     - 7,469
     - 2,952
     - 2.832
     - 1.249
   * - scan and test_mode
     - 5,368
     - 3,531
     - 0.191
     - 0.195
   * - clock
     - 1,477
     - 1,479
     - 3.919
     - 4.189
   * - AHB, reset and the rest
     - 798
     - 157
     - 0.056
     - 0.009
   * - total
     - 44,869
     - 12,669
     - 25.629
     - 9.830

All own cells of the top drew 39.76 mW in S9 and 21.68 mW in S10 in the
same power session.

.. list-table:: Power, standard cells and SRAMs of the whole block, flat, typical (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - S9 full load
     - S10 full load
     - S9 idle
     - S10 idle
   * - registers (Sequential)
     - 38.33
     - 35.00
     - 0.215
     - 0.215
   * - logic (Combinational)
     - 47.30
     - 32.86
     - 0.432
     - 0.185
   * - clock tree (Clock)
     - 15.15
     - 15.45
     - 0.868
     - 0.888
   * - standard cells
     - 100.78
     - 83.30 (-17.3%)
     - 1.516
     - 1.288
   * - SRAMs (Macro), estimate
     - 125.49
     - 125.55
     - 6.187
     - 6.187

Standard-cell power at full load fell by 17.3% against the target of 10%,
and idle power by 15%. The logic took most of the fall, as the buffers'
own power fell from 25.6 to 9.8 mW. The registers lost 3.3 mW of internal
power, whose cause was not traced. The clock tree drew 0.3 mW more. The SLVT share of the top fell
from 18.7% to 8.8%, so leakage of the logic fell from 0.285 to 0.150 mW.

.. list-table:: Worst slack, ps (sign-off, 5% OCV, extracted)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level and mode
     - S9 SS setup / hold
     - S10 SS setup / hold
     - S10 TT setup / hold
     - S9 FF setup / hold
     - S10 FF setup / hold
     - kept (S9 less 5 ps)
   * - dlenc_channel func
     - +58.2 / +23.6
     - +58.2 / +23.6
     - +131.6 / +16.9
     - +169.4 / +11.2
     - +169.4 / +11.2
     - yes
   * - dlenc_channel shift
     - +2,060 / +23.6
     - +2,060 / +23.6
     - +2,148 / +16.9
     - +2,193 / +6.0
     - +2,193 / +6.0
     - yes
   * - quince_dlenc func
     - +20.8 / +26.2
     - +73.9 / +22.2
     - +178.1 / +18.0
     - +231.1 / +6.8
     - +236.2 / +7.1
     - yes
   * - quince_dlenc shift
     - +141.6 / +26.2
     - +214.6 / +22.2
     - +411.1 / +18.0
     - +477.0 / +6.8
     - +506.7 / +7.1
     - yes

S9's TT figures were not recorded. The top's worst setup now runs from
``scan_in[12]`` to ``u_ch1/scan_in[4]``; its worst hold at SS from
``ing_data[307]`` into an ingress entry, and at FF inside an egress FIFO's
scan chain, as in S9. The top's functional hold at SS lost 4.0 ps.

.. list-table:: Clock insertion and skew, flat, slow corner (own skew check, ps)
   :header-rows: 1
   :widths: 46 18 18

   * - figure (limit)
     - S9
     - S10
   * - clk_core insertion (600)
     - 575.6
     - 596.5
   * - clk_div2 insertion (715)
     - 657.6
     - 648.5
   * - clk_div4 insertion (715)
     - 581.1
     - 580.5
   * - skew, egress FIFO entries (target 90, limit 100)
     - 99.1
     - 84.6
   * - skew, the top's clk_core registers
     - 17.2
     - 34.2
   * - skew, the top's clk_div2 registers
     - 32.8
     - 20.8
   * - skew, the top's clk_div4 registers
     - 10.4
     - 6.8
   * - skew in each partition (clk_core gated, clk_div2, clk_div4)
     - 16.2, 6.5, 7.3
     - 16.2, 6.5, 7.3
   * - a partition's clk_div2 against the top's, worst
     - 27.8
     - 19.9

The clk_core insertion rose to 596.5 ps, 3.5 ps inside the limit. The latest
registers are the top's own ungated ones (``u_clock_control``), which the
tree delays to the mean of the latest group, the egress entries at 538 ps
before balancing (532 in S9).

.. list-table:: Other figures
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - S9
     - S10
   * - IR drop, top from the bumps, VDD / VSS (limit 2%)
     - 1.687% / 1.631%
     - 1.821% / 1.847%
   * - IR drop, partition, VDD / VSS (limit 1%)
     - 0.453% / 0.475%
     - 0.453% / 0.475%
   * - SLVT share: partition, top, whole block (limit 35%)
     - 7.5%, 18.7%, 12.0%
     - 7.5%, 8.8%, 7.9%
   * - top wire length
     - 1,461,480 um
     - 1,198,566 um
   * - top placed utilization (own check)
     - 70.3%
     - 68.2%
   * - flat timing: worst setup SS / FF, hold SS / FF
     - +58.1 / +332.6, +28.4 / +9.2 ps
     - +58.1 / +332.6, +28.4 / +10.3 ps

The top's IR drop rose by 0.13 and 0.22 points, with fewer cells. Its
worst point moved from ``u_ch2`` to a timing-repair buffer at (428.8,
125.6) um, in the pin channel between the first two SRAMs of ``u_ring0``;
the cause was not traced. Both sums stay within the 3%.

.. figure:: images/s10_buffers_by_origin.png

   Buffers of S10 by origin, colours as in run record B1.

.. figure:: images/s10_congestion_5_1.png

   Global-route congestion of S10 after the stage's repair.

Release bars and the DRC draws
==============================

``signoff run --release`` ran on the S10 layouts, each level with its own
``--out``:

::

    SIGNOFF PASS dlenc_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quince_dlenc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars pass at both levels: no row kept either level open, and the
top's ``record`` check compared its 22 figures with ``runs/signoff.csv``.

The sign-off's DRC judges a draw of the top's windows: 282 of 1,408 in S10
itself. It ran four more times on the S10 GDS, each a draw of its own
(``signoff run signoff/quince_dlenc.toml --only drc --seed N -j 2``, each
with its own ``--out``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - draw
     - verdict
     - note
   * - S10 (default)
     - PASS, 0 violations
     - 282 of 1,408 windows; 154,148 markers in 16 rules that stock blocks
       break too, not judged
   * - ``--seed 11``
     - PASS, 0 violations
     - 282 of 1,408 windows; 157,431 stock markers in 16 rules
   * - ``--seed 12``
     - PASS, 0 violations
     - 282 of 1,408 windows; 151,767 stock markers in 16 rules
   * - ``--seed 13``
     - PASS, 0 violations
     - 282 of 1,408 windows; 155,345 stock markers in 16 rules
   * - ``--seed 14``
     - PASS, 0 violations
     - 282 of 1,408 windows; 155,832 stock markers in 15 rules

The reports do not say which windows a draw took, so the share of the die
that the five draws covered together is not known: they made 5 x 282 =
1,410 window checks, and draws can overlap. Each took 68 to 73 minutes at two
threads beside the other runs.

Hand-off
========

``make handoff NUM_THREADS=3`` on the S10 build folder took 22 min and
wrote every view of both levels. Its own reports::

    PASS GDS: dlenc_channel places 77288 instances of 197 cells as the DEF does, 196 cells drawn,
         empty placeholders: fakeram7_256x32 (8 instances)
    PASS clock skew and insertion: worst skew 16.2 ps, clk_core insertion 276.0 ps, clk_div2
         insertion 281.7 ps, clk_div4 insertion 281.6 ps
    PASS idle power: standard cells 0.093 mW idle against 15.266 mW at full load, 0.6% (u_ch0 alone)
    PASS GDS: quince_dlenc places 239642 instances of 216 cells as the DEF does, 215 cells drawn,
         empty placeholders: fakeram_256x128 (16 instances)
    PASS clock skew and insertion: worst skew 84.6 ps, clk_div2 against the top 27.5 ps, clk_core
         insertion 596.5 ps, clk_div2 insertion 648.5 ps, clk_div4 insertion 580.5 ps
    PASS idle power: standard cells 1.288 mW idle against 83.304 mW at full load, 1.5% (limit 15%)

The hand-off timing reports (``reports/MODE_CORNER.timing.rpt`` and
``.paths.rpt`` of each level) come from the router's timer with the hand-off
constraints, one mode and corner a session. Their worst paths:

.. list-table:: Hand-off timing, worst slack (ps) and path
   :header-rows: 1
   :widths: 14 12 10 32 10 32

   * - level
     - mode, corner
     - setup
     - worst setup path
     - hold
     - worst hold path
   * - quince_dlenc
     - func, slow
     - +73.9
     - ``scan_in[30]`` to ``u_ch3`` (scan input)
     - +11.9
     - ``ing_data[307]`` to ``u_ingress2/u_fifo/entries[3].word[51]``
   * - quince_dlenc
     - func, fast
     - +236.7
     - ``scan_in[30]`` to ``u_ch3`` (scan input)
     - +6.4
     - ``ing_data[307]`` to ``u_ingress2/u_fifo/entries[3].word[51]``
   * - quince_dlenc
     - shift, slow
     - +211.5
     - ``u_ch1`` (``chan_idle``) to ``u_regs/g_status[1].u_idle_sync/stage1_reg``
     - +11.9
     - ``ing_data[307]`` to ``u_ingress2/u_fifo/entries[3].word[51]``
   * - quince_dlenc
     - shift, fast
     - +497.9
     - ``u_ch3`` (``chan_idle``) to ``u_regs/g_status[3].u_idle_sync/stage1_reg``
     - +6.4
     - ``ing_data[307]`` to ``u_ingress2/u_fifo/entries[3].word[51]``
   * - dlenc_channel
     - func, slow
     - +30.1
     - ``dist_data[20]`` to ``u_writer/beat_last_reg[3]``
     - +24.7
     - ``scan_in[7]`` to ``clk_enable_reg``
   * - dlenc_channel
     - func, fast
     - +154.1
     - ``scan_in[6]`` to ``u_writer/header_reg[1][29]``
     - +11.3
     - ``u_selector/u_row2/queue_fill[0]`` to ``u_selector/u_row0/queue[2]``
   * - dlenc_channel
     - shift, slow
     - +2,051.4
     - ``dist_data[20]`` to ``u_writer/beat_last_reg[3]``
     - +16.3
     - ``scan_end_5`` to ``scan_out[5]``
   * - dlenc_channel
     - shift, fast
     - +2,187.5
     - ``dist_data[20]`` to ``u_writer/beat_last_reg[3]``
     - +6.7
     - ``scan_in[0]`` to ``u_selector/u_setup/step[9]``

The router's timer takes no reconvergence credit on input paths whose delay
names a reference register, so the partition's setup at the slow corner
reads +30.1 ps here against the sign-off's +58.2 ps (as in release 1.0). At
the top, hold at the fast corner reads +6.4 ps against the sign-off's +7.1 ps.
The SRAM rows of the power reports are estimates, as the manifest says.

What failed or went unchecked
=============================

* ``check-coincident-edges`` fails (run record E1), and is listed open in
  the README.
* The egress entries' slice split remains (run record B1), so their skew is
  the widest of the block.
* The rise of the top's IR drop was not traced in this run. Run record N2 traces it.
