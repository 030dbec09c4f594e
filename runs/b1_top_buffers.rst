=====================================
B1: where the top's buffers came from
=====================================

Release 1.0 signs off, but half of the top's own cells are buffers. This
record measures them on the flow of release 1.0 before any change, finds the
cause and tells what was changed. The figures of the new layout's sign-off
are in run S10.

The measurement is a clean rebuild of the flow at commit 3fc55b2 (the
release 1.0 flow, 8 threads). The partition came out byte for byte as in
S9, and the top's final DEF holds the same 82,933 own cells (taps, filler and
decap left out). The tables come from ``make top-cells-report`` and ``make
top-net-classes`` (``scripts/top_cells.mk``), which compare the instance
lists of every stage database, check that the origins add up to the final
DEF, and trace every buffer to the registers, SRAMs and ports at the ends of
its net. Power is each buffer's own power at full load, typical corner, in
the flat power session of the workload window.

Cells by origin
===============

.. list-table:: Top's own cells by the step that placed them (3fc55b2 rebuilt)
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - origin
     - cells
     - area (um2)
     - buffers
     - later removed
   * - synthesis
     - 38,040
     - 8,562.4
     - 21
     - 159
   * - timing-driven global placement (its design repair)
     - 14,699
     - 1,336.3
     - 14,699
     - 10,319
   * - port buffers
     - 2,398
     - 184.7
     - 2,398
     - 0
   * - design repair at placement
     - 4,445
     - 396.3
     - 4,440
     - 1,210
   * - timing repair at placement
     - 2,233
     - 193.7
     - 2,199
     - 166
   * - clock tree and balancing delay cells
     - 1,475
     - 278.4
     - 1,475
     - 0
   * - setup repair of the clock-tree stage
     - 498
     - 46.1
     - 495
     - 54
   * - hold buffers of the clock-tree stage
     - 1,892
     - 157.5
     - 1,892
     - 9
   * - design repair after global route
     - 14,501
     - 1,442.2
     - 14,499
     - 0
   * - timing repair after global route
     - 1,902
     - 171.0
     - 1,901
     - 0
   * - ECO hold buffers
     - 850
     - 67.2
     - 850
     - 0
   * - total
     - 82,933
     - 12,835.8
     - 44,869
     - 11,917

Steps insert and remove cells within one stage, so the stage logs count
more than the databases keep. The global-route stage's design repair
inserted 17,841 buffers, of which 14,501 remain.

Buffers by net class
====================

.. list-table:: Buffers and delay cells by the nets they drive (3fc55b2 rebuilt)
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - class
     - buffers
     - area (um2)
     - power (mW)
     - wire (mm)
   * - ingress lanes: west ports, ingress FIFOs, distributor input
     - 3,004
     - 260.7
     - 0.643
     - 78.3
   * - distributor links into the partitions
     - 1,763
     - 145.6
     - 0.449
     - 53.5
   * - partitions' grid links to the rings
     - 9,753
     - 886.2
     - 8.632
     - 403.1
   * - ring reads, readers and egress FIFO writes
     - 15,237
     - 1,470.5
     - 8.907
     - 558.6
   * - egress FIFO storage, read multiplexers, east ports
     - 7,469
     - 672.3
     - 2.832
     - 238.8
   * - AHB and configuration fan-out
     - 232
     - 18.8
     - 0.007
     - 6.6
   * - scan and test_mode
     - 5,368
     - 488.9
     - 0.191
     - 57.5
   * - reset
     - 228
     - 20.6
     - 0.001
     - 7.1
   * - clock
     - 1,477
     - 278.6
     - 3.919
     - 49.9
   * - other (root-gate controls, idle flags, inside one unit)
     - 338
     - 27.6
     - 0.060
     - 8.4
   * - total
     - 44,869
     - 4,269.8
     - 25.629
     - 1,461.5

The buffers draw 25.6 of the 39.8 mW of the top's own cells. Most sit on
the two wide buses of the rings: the partitions' grid links (256 bits each)
and the ring reads into the egress FIFOs (512 bits each). About 2,475 hold
buffers are on scan shift paths, and the scan_en tree alone holds 1,706.

.. figure:: images/b1_buffers_by_origin.png

   Buffers of the 3fc55b2 rebuild by origin. Green: timing-driven global
   placement; cyan: design repair after global route; blue: other repair
   before routing; yellow: port buffers; magenta: clock tree; red: hold.

.. figure:: images/b1_congestion_5_1.png

   Global-route congestion after the stage's repair (own count from the route
   segments against the LEF track capacity less the macros and the 0.25
   adjustment). White is over capacity. The router's log gives 4,933 gcell
   edges over the adjusted capacity by 5,474 tracks.

Why repair buffered
===================

The design repair after global route printed::

    [INFO RSZ-0037] Found 11107 long wires.
    [INFO RSZ-9972] Found 10387 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 17841 buffers in 15748 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires
    with edges over 71.263. 125 pin(s) have such: ...

No limit of the project asks for that. The flow sets no maximum wire length,
and the only limits are the cells' 320 ps slew at the slow corner, the
partition view's 320 ps on its pins (92 fF on outputs) and the SRAMs' 227 ps
on inputs and 0.5 pF on outputs. The messages come from the layout tool's
noise cures, which by default buffer nets that run into or over hardened
blocks and long nets that switching neighbours could disturb. The sign-off
judges no crosstalk. The same cures made the timing-driven placement add
25,018 buffers (its design repair grew the cell area by 26%, against 6%
with the cures off), and timing repair at placement then removed 13,924
buffers and sized 62,799 cells (22,527 of them to another Vt).

The long buses are not the cause. The estimate takes 0.0323 ohm/um and
0.173 fF/um for every signal wire before routing, and per layer after it
(M2 0.0462 ohm/um down to M6 and M7 0.012). Only 7% of the grid links' wire
is on M7, and over half on M2 to M4, because the top routes nothing over the
partitions, whose blockages reach M5 and whose area the grid links skirt.

Changes
=======

Each change was judged at placement and global route of the top (layout
T22, 6 threads, on the partition views of S9) before routing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - change
     - result
     - taken
   * - noise cures off (``tools/layout_hooks.tcl``)
     - placement: 47,509 own cells, 6,006 buffers (64,944 and 26,883
       before), setup +123 ps (+101 ps); global route: 53,961 cells, 11,743
       buffers, 749 gcell edges over capacity after the stage's repair (4,933), clk_core setup +63.7 ps at
       SS (+64.2)
     - yes; the partition's layout is unchanged byte for byte
   * - egress FIFOs in a region of the east strip, by their ports
     - the placer counted the region but placed its cells as before
       (``entries[0]`` bits 30 to 59 still 220 um apart) and the buffers
       rose again (2,584 from design repair at placement)
     - no, taken back
   * - slew at the top: a last design repair at global route with
       ``test_mode`` and ``scan_en`` freed from case analysis, and an ECO
       round on the extracted wires that sizes up the driver of each pin
       over 90% of its limit, or buffers it halfway to the load
     - sign-off had found 12 pins over the slew limit on the first T22
       (worst 480 ps on a test_mode branch, limit 320), which the noise cures
       had buffered before. After the change the router's final report
       shows none.
     - yes

With the cures off, the timer's blind spot showed: it gives a net that case
analysis holds no slew, so no repair saw the test_mode and scan_en trees,
and timing repair had sized one test_mode inverter driving 160 um down to
INVx1. The ECO round also catches a few nets that timing repair sized down
after the global route's design repair.

The entries' clock skew, whose cause is the split of one gate's registers
(C1), fell from 99.1 to 84.6 ps with the first change alone, flat at the
slow corner (own skew check on T22). The split remains: ``u_egress2``
bits 30 to 44 stand by the east ports and 45 to 59 by the ring SRAMs, as
the placer puts each storage bit anywhere on the line from its SRAM pin to
its port. Keeping the storage by its ports needs a placement region that the
placer honours, which the region above was not.

What was not done
=================

* Power by class was measured on the 3fc55b2 rebuild; the same tables for
  the new layout are in run S10.
* The heuristic that sorts nets into classes was spot-checked, not proved.
  667 drivers had no activity annotation in the power session.
